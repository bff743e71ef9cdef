# Tool commands

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Version lines, as the tools print them
TOOL_VERSIONS = $(SYNTHESIS) --version; $(ROUTER) -version; $(SIMULATOR) --version; $(EQUIVALENCE) --version

# Run tools/synth.tcl on one level, with its log beside the netlist
# $(1) top, $(2) RTL files, $(3) SDC, $(4) output folder, $(5) black boxes, $(6) parameters
synthesize = env SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_PARAMETERS="$(6)" SYNTH_THREADS=$(THREADS) KIT_TCL=$(KIT_TCL) \
  $(SYNTHESIS) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }

# The same run with the units of the top kept as modules, for counting only
synthesize_units = env SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_PARAMETERS="$(6)" SYNTH_THREADS=$(THREADS) KIT_TCL=$(KIT_TCL) \
  $(SYNTHESIS) tools/synth_units.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }

# Run one layout stage script
PNR = $(ROUTER) -exit -no_splash

# Four-state simulation, and its options for a netlist on the kit's cell models
SIM4 = $(SIMULATOR) sim
SIM4_GATE_FLAGS = -nospecify
