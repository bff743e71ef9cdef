# Own checks of both levels

PYTHON ?= python3
VERILATOR ?= verilator
STA ?= sta
OPENROAD ?= openroad
BUILD ?= build
KIT_TCL ?= $(BUILD)/kit/kit.tcl
CHECK_THREADS ?= 4
CHECKS_OUT ?= $(BUILD)/checks

# Four-state simulator (with its options for a netlist on the kit's cell
# models) and the layout tool with its batch options, from the tool settings
SIM4 ?=
SIM4_GATE_FLAGS ?=
PNR ?=

# Proof of a unit against a mutated copy, from the equivalence settings
MUTANT_PROOF ?=

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_LIBERTY_DIR ?= $(ASAP7_DIR)/lib/NLDM
CHECK_CELL_MODELS ?= $(ASAP7_DIR)/verilog/stdcell
RCX_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules

# Sign-off outputs and flow databases
ENGINE_SIGNOFF ?= $(SIGNOFF_DIR)/$(ENGINE_NAME)
TOP_SIGNOFF ?= $(SIGNOFF_DIR)/$(TOP_NAME)
ENGINE_FINAL_V ?= $(ENGINE_SIGNOFF)/layout/final.v
TOP_FINAL_V ?= $(TOP_SIGNOFF)/layout/final.v
ENGINE_SPEF_SS ?= $(ENGINE_SIGNOFF)/parasitics/SS.spef
ENGINE_SPEF_FF ?= $(ENGINE_SIGNOFF)/parasitics/FF.spef
TOP_SPEF_SS ?= $(TOP_SIGNOFF)/parasitics/SS.spef
TOP_SPEF_FF ?= $(TOP_SIGNOFF)/parasitics/FF.spef
ENGINE_FINAL_DEF ?= $(BUILD)/rxe_engine/eco/eco.def
TOP_FINAL_DEF ?= $(BUILD)/rxe_top/eco/eco.def
ENGINE_SYNTH_NETLIST ?= $(BUILD)/rxe_engine/synth/synth.v
TOP_SYNTH_NETLIST ?= $(BUILD)/rxe_top/synth/synth.v
ENGINE_GROUTE_DB ?= $(BUILD)/rxe_engine/groute/groute.odb
ENGINE_ABSTRACT_LEF ?= $(BUILD)/rxe_engine/$(ENGINE_VIEW_SOURCE)/rxe_engine.lef
ENGINE_SDC ?= constraints/rxe_engine.func.sdc
TOP_SDC ?= constraints/rxe_top.func.sdc

# The final DEF once it exists, the placed one before
ENGINE_CHECK_DEF ?= $(firstword $(wildcard $(ENGINE_FINAL_DEF)) $(BUILD)/rxe_engine/place/placed.def)
TOP_CHECK_DEF ?= $(firstword $(wildcard $(TOP_FINAL_DEF)) $(BUILD)/rxe_top/place/placed.def)

SCAN_ENGINE_NETLIST ?= $(ENGINE_FINAL_V)
SCAN_TOP_NETLIST ?= $(TOP_FINAL_V)
SLVT_LIMIT_PCT ?= 35
CHECK_TARGET_LEVELS ?= rxe_engine rxe_top
GROUTE_MARGIN_VARIABLE ?= setup_margin_grt
CORRELATION_PATHS ?= 200
CORRELATION_LEVEL ?= rxe_engine
MARGINS_TCL ?= flow/margins.tcl
RC_SETTINGS ?= flow/layer_rc.tcl
ENGINE_COPIES := u_engine0 u_engine1 u_engine2 u_engine3
SRAM_MODELS := $(wildcard sim/macros/*.v)

.PHONY: checks check-scan check-xprop check-slvt check-flat check-rc check-correlation check-targets check-model check-handoff-sdc check-mutants

checks: check-scan check-xprop check-slvt check-flat check-rc check-correlation check-targets check-model check-handoff-sdc \
  check-mutants equiv-top-test

# Record a failed step and go on, so that every level is reported
run_step = { $(1); } || failed="$$failed $(2)"
verdict = if [ -n "$$failed" ]; then echo "FAIL:$$failed"; echo "$(1) FAIL"; exit 1; fi; echo "$(1) PASS"

check-scan:
	@failed=""; \
	$(call run_step,$(PYTHON) checks/scan_flush.py --level rxe_engine --netlist $(SCAN_ENGINE_NETLIST) --chains 4 \
	  --bench checks/scan_flush.sv checks/scan_engine_tb.sv --macros $(SRAM_MODELS) --liberty-dir $(CHECK_LIBERTY_DIR) \
	  --kit-tcl $(KIT_TCL) --openroad "$(OPENROAD)" --verilator "$(VERILATOR)" --threads $(CHECK_THREADS) \
	  --out $(CHECKS_OUT)/scan/rxe_engine,rxe_engine); \
	$(call run_step,$(PYTHON) checks/scan_flush.py --level rxe_top --netlist $(SCAN_TOP_NETLIST) --block $(SCAN_ENGINE_NETLIST) \
	  --block-lef $(ENGINE_ABSTRACT_LEF) --chains 20 --bench checks/scan_flush.sv checks/scan_top_tb.sv --macros $(SRAM_MODELS) \
	  --liberty-dir $(CHECK_LIBERTY_DIR) --kit-tcl $(KIT_TCL) --openroad "$(OPENROAD)" --verilator "$(VERILATOR)" \
	  --threads $(CHECK_THREADS) --out $(CHECKS_OUT)/scan/rxe_top,rxe_top); \
	$(call verdict,CHECK-SCAN)

check-xprop:
	@failed=""; \
	echo "rxe_engine RTL"; \
	$(call run_step,$(PYTHON) checks/xprop.py --sim "$(SIM4)" --design $(ENGINE_DESIGN) --extra $(SRAM_MODELS) sim/cells/*.v \
	  --bench checks/xprop_engine_tb.sv --out $(CHECKS_OUT)/xprop/rxe_engine_rtl,rxe_engine RTL); \
	echo "rxe_top RTL"; \
	$(call run_step,$(PYTHON) checks/xprop.py --sim "$(SIM4)" --design $(TOP_DESIGN) --extra $(SRAM_MODELS) sim/cells/*.v \
	  --bench checks/xprop_top_tb.sv --case +reset=core --case +reset=axil --out $(CHECKS_OUT)/xprop/rxe_top_rtl,rxe_top RTL); \
	echo "rxe_engine synthesized netlist"; \
	$(call run_step,$(PYTHON) checks/xprop.py --sim "$(SIM4)" --netlist $(ENGINE_SYNTH_NETLIST) --gate-flags="$(SIM4_GATE_FLAGS)" \
	  --cell-models $(CHECK_CELL_MODELS) --extra $(SRAM_MODELS) --bench checks/xprop_engine_tb.sv \
	  --out $(CHECKS_OUT)/xprop/rxe_engine_synth,rxe_engine netlist); \
	echo "rxe_top synthesized netlist"; \
	$(call run_step,$(PYTHON) checks/xprop.py --sim "$(SIM4)" --netlist $(TOP_SYNTH_NETLIST) --netlist $(ENGINE_SYNTH_NETLIST) \
	  --gate-flags="$(SIM4_GATE_FLAGS)" --cell-models $(CHECK_CELL_MODELS) --extra $(SRAM_MODELS) \
	  --bench checks/xprop_top_tb.sv --case +reset=core --case +reset=axil --out $(CHECKS_OUT)/xprop/rxe_top_synth,rxe_top netlist); \
	$(call verdict,CHECK-XPROP)

check-slvt:
	@$(PYTHON) checks/slvt_share.py --limit $(SLVT_LIMIT_PCT) rxe_engine=$(ENGINE_CHECK_DEF) rxe_top=$(TOP_CHECK_DEF)

# Each corner in a session of its own
check-flat:
	@mkdir -p $(CHECKS_OUT)/flat; failed=""; \
	for corner in SS FF; do \
	  echo "flat timing at corner $$corner"; \
	  if [ $$corner = SS ]; then top_spef=$(TOP_SPEF_SS); block_spef=$(ENGINE_SPEF_SS); \
	  else top_spef=$(TOP_SPEF_FF); block_spef=$(ENGINE_SPEF_FF); fi; \
	  log=$(CHECKS_OUT)/flat/$$corner.log; \
	  env KIT_TCL=$(KIT_TCL) CORNER=$$corner TOP=rxe_top TOP_NETLIST=$(TOP_FINAL_V) TOP_SPEF=$$top_spef \
	    BLOCK=rxe_engine BLOCK_NETLIST=$(ENGINE_FINAL_V) BLOCK_SPEF=$$block_spef BLOCK_INSTANCES="$(ENGINE_COPIES)" \
	    SDC=$(TOP_SDC) timeout 3600 $(STA) -threads $(CHECK_THREADS) -no_splash -exit checks/flat_timing.tcl > $$log 2>&1; \
	  grep -E "^(FAIL|corner|reading|no Liberty)" $$log; \
	  grep -q "^FLAT CHECK PASS" $$log || failed="$$failed $$corner"; \
	done; \
	$(call verdict,CHECK-FLAT)

check-rc:
	@mkdir -p $(CHECKS_OUT)/rc; \
	env DEF=$(ENGINE_FINAL_DEF) SPEF=$(ENGINE_SPEF_SS) RCX_RULES=$(RCX_RULES) KIT_TCL=$(KIT_TCL) RC_SETTINGS=$(RC_SETTINGS) \
	  timeout 3600 $(OPENROAD) -python -threads $(CHECK_THREADS) -exit checks/layer_rc.py > $(CHECKS_OUT)/rc/rc.log 2>&1; \
	grep -vE "^\[(INFO|WARNING)|^Warning|^OpenROAD|^Features|^This program|^Components" $(CHECKS_OUT)/rc/rc.log; \
	grep -q "^RC CHECK PASS" $(CHECKS_OUT)/rc/rc.log || { echo "CHECK-RC FAIL"; exit 1; }; echo "CHECK-RC PASS"

# Global route in the tool that wrote its database, the extracted layout in the timer
check-correlation:
	@mkdir -p $(CHECKS_OUT)/correlation; out=$(CHECKS_OUT)/correlation; \
	{ [ -n "$(PNR)" ] || { echo "FAIL: PNR is not set"; false; }; } && \
	echo "global-route slack from $(ENGINE_GROUTE_DB)" && \
	env KIT_TCL=$(abspath $(KIT_TCL)) GROUTE_DB=$(ENGINE_GROUTE_DB) SDC_FILE=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl \
	  OUT=$$out/groute ENDPOINTS=$$out/groute.txt PNR_THREADS=$(CHECK_THREADS) PYTHON_EXE=$(PYTHON) \
	  timeout 3600 $(PNR) checks/groute_slack.tcl > $$out/groute.log 2>&1 && \
	grep -E "^(groute_check|wrote)" $$out/groute.log && \
	echo "extracted slack from $(ENGINE_FINAL_V) and $(ENGINE_SPEF_SS)" && \
	env KIT_TCL=$(KIT_TCL) NETLIST=$(ENGINE_FINAL_V) TOP=$(CORRELATION_LEVEL) SPEF=$(ENGINE_SPEF_SS) SDC=$(ENGINE_SDC) \
	  ENDPOINTS=$$out/groute.txt OUT=$$out/extracted.txt timeout 3600 $(STA) -no_splash -exit checks/endpoint_slack.tcl \
	  > $$out/extracted.log 2>&1 && \
	grep -E "^(worst|wrote)" $$out/extracted.log && \
	$(PYTHON) checks/correlation.py --groute $$out/groute.txt --extracted $$out/extracted.txt --margins $(MARGINS_TCL) \
	  --margin-variable $(GROUTE_MARGIN_VARIABLE) --paths $(CORRELATION_PATHS) || \
	{ grep -hE "^FAIL|rror" $$out/groute.log $$out/extracted.log 2>/dev/null | head -20; echo "CHECK-CORRELATION FAIL"; exit 1; }; \
	echo "CHECK-CORRELATION PASS"

# The floorplan and scan targets, by the flow's own floorplan check; the top's
# chains are counted with the partition's own, walked in the partition's layout
check-targets:
	@mkdir -p $(CHECKS_OUT)/targets; failed=""; \
	for level in $(CHECK_TARGET_LEVELS); do \
	  if [ $$level = rxe_engine ]; then def=$(ENGINE_CHECK_DEF); settings=flow/engine/settings.tcl; lefs=""; blocks=""; \
	  else def=$(TOP_CHECK_DEF); settings=flow/top/settings.tcl; lefs=$(ENGINE_ABSTRACT_LEF); blocks=$(ENGINE_CHECK_DEF); fi; \
	  echo "$$level: $$def"; \
	  if [ ! -f "$$def" ] || { [ -n "$$lefs" ] && [ ! -f "$$lefs" ]; } || { [ -n "$$blocks" ] && [ ! -f "$$blocks" ]; }; then \
	    echo "FAIL: missing input $$def $$lefs $$blocks"; failed="$$failed $$level"; continue; fi; \
	  env KIT_TCL=$(abspath $(KIT_TCL)) SETTINGS=$$settings BLOCK_LEFS="$$lefs" BLOCK_DEFS="$$blocks" DEF=$$def \
	    timeout 1800 $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl > $(CHECKS_OUT)/targets/$$level.log 2>&1; \
	  grep -E "FAIL|CHECK|utilization|^clock|^channel" $(CHECKS_OUT)/targets/$$level.log; \
	  grep -q "^CHECK PASSED" $(CHECKS_OUT)/targets/$$level.log || failed="$$failed $$level"; \
	done; \
	$(call verdict,CHECK-TARGETS)

# Surviving mutants that change no output, each proved equal to its unit
EQUIVALENT_MUTANTS ?= fill_low

check-mutants: | $(KIT_TCL)
	@failed=""; \
	for name in $(EQUIVALENT_MUTANTS); do \
	  $(call run_step,$(PYTHON) checks/mutant_equivalence.py --name $$name --prover '$(MUTANT_PROOF)' \
	    --out $(CHECKS_OUT)/mutants/$$name,$$name); \
	done; \
	$(call verdict,CHECK-MUTANTS)
