# Floorplan and placement of both levels

PNR_THREADS ?= 8
OPENROAD ?= openroad
KIT_TCL ?= $(BUILD)/kit/kit.tcl

BUILD ?= build
ENGINE_DIR := $(BUILD)/rxe_engine
TOP_DIR := $(BUILD)/rxe_top
CORNERS := SS TT FF

PNR_COMMON := flow/common/setup.tcl flow/common/macros.tcl flow/common/scan.tcl \
  flow/common/report.tcl flow/common/clock_gates.tcl flow/cells.tcl flow/margins.tcl flow/layer_rc.tcl $(KIT_TCL)
ENGINE_SETTINGS := flow/engine/settings.tcl
TOP_SETTINGS := flow/top/settings.tcl
# The top is placed on the routed partition's views; ENGINE_VIEW_SOURCE=abstract
# places it early on the placed partition's abstract instead
ENGINE_VIEW_SOURCE ?= views
ENGINE_LEF := $(ENGINE_DIR)/$(ENGINE_VIEW_SOURCE)/rxe_engine.lef
ENGINE_LIBS := $(foreach corner,$(CORNERS),$(ENGINE_DIR)/$(ENGINE_VIEW_SOURCE)/rxe_engine_$(corner).lib)
# The partition's chain lengths, which the top's chains are balanced against
ENGINE_CHAINS := $(ENGINE_DIR)/place/scan_chains.txt

PNR_ENV = KIT_TCL=$(abspath $(KIT_TCL)) PNR_THREADS=$(PNR_THREADS)
ENGINE_ENV = $(PNR_ENV) SETTINGS=$(ENGINE_SETTINGS) SDC_FILE=constraints/rxe_engine.func.sdc
TOP_ENV = $(PNR_ENV) SETTINGS=$(TOP_SETTINGS) SDC_FILE=constraints/rxe_top.func.sdc \
  BLOCK_LEFS=$(ENGINE_LEF) BLOCK_LIBS=$(ENGINE_DIR)/$(ENGINE_VIEW_SOURCE)/rxe_engine_SS.lib \
  BLOCK_CHAINS=$(ENGINE_CHAINS)

.PHONY: floorplan-engine place-engine abstract-engine floorplan-top place-top pictures check-floorplan pnr-force

# Rewrite a stamp of the inputs' contents only when they changed, so that a
# stage reruns for new contents and not for a new date (the temporary file is
# named after its shell, for makes that run side by side)
define content_stamp
	@mkdir -p $(dir $@)
	@new=$@.new$$$$; sha256sum $(filter-out pnr-force,$^) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs changed: $@"; fi
endef

# Run one stage script with its log beside its outputs
define run_stage
	@mkdir -p $(dir $(2))
	@echo "stage $(1) -> $(2)"
	@env $(3) $(PNR) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# Engine partition
$(ENGINE_DIR)/floorplan/inputs.sha256: $(ENGINE_DIR)/synth/synth.v constraints/rxe_engine.func.sdc $(GRADE_VARS_FILE) \
    flow/engine/floorplan.tcl $(ENGINE_SETTINGS) $(PNR_COMMON) pnr-force
	$(content_stamp)

$(ENGINE_DIR)/floorplan/floorplan.odb: $(ENGINE_DIR)/floorplan/inputs.sha256
	$(call run_stage,flow/engine/floorplan.tcl,$(ENGINE_DIR)/floorplan/floorplan.log,\
	  $(ENGINE_ENV) NETLIST=$(ENGINE_DIR)/synth/synth.v OUT=$(ENGINE_DIR)/floorplan)

$(ENGINE_DIR)/scan/inputs.sha256: $(ENGINE_DIR)/floorplan/floorplan.odb flow/common/scan_stage.tcl pnr-force
	$(content_stamp)

$(ENGINE_DIR)/scan/scan.odb: $(ENGINE_DIR)/scan/inputs.sha256
	$(call run_stage,flow/common/scan_stage.tcl,$(ENGINE_DIR)/scan/scan.log,\
	  $(ENGINE_ENV) INPUT=$(ENGINE_DIR)/floorplan/floorplan.odb OUT=$(ENGINE_DIR)/scan)

$(ENGINE_DIR)/place/inputs.sha256: $(ENGINE_DIR)/scan/scan.odb flow/common/place_stage.tcl $(ENGINE_SETTINGS) \
    $(PNR_COMMON) pnr-force
	$(content_stamp)

$(ENGINE_DIR)/place/placed.odb: $(ENGINE_DIR)/place/inputs.sha256
	$(call run_stage,flow/common/place_stage.tcl,$(ENGINE_DIR)/place/place.log,\
	  $(ENGINE_ENV) INPUT=$(ENGINE_DIR)/scan/scan.odb OUT=$(ENGINE_DIR)/place)

$(ENGINE_DIR)/abstract/inputs.sha256: $(ENGINE_DIR)/place/placed.odb flow/engine/abstract_lef.tcl \
    flow/engine/timing_model.tcl pnr-force
	$(content_stamp)

$(ENGINE_DIR)/abstract/rxe_engine.lef: $(ENGINE_DIR)/abstract/inputs.sha256
	$(call run_stage,flow/engine/abstract_lef.tcl,$(ENGINE_DIR)/abstract/lef.log,\
	  $(ENGINE_ENV) INPUT=$(ENGINE_DIR)/place/placed.odb OUT=$(ENGINE_DIR)/abstract)

# Each corner's view in a session of its own, so that no view takes another corner's delays
$(ENGINE_DIR)/abstract/rxe_engine_%.lib: $(ENGINE_DIR)/abstract/inputs.sha256
	$(call run_stage,flow/engine/timing_model.tcl,$(ENGINE_DIR)/abstract/timing_$*.log,\
	  $(ENGINE_ENV) CORNER=$* INPUT=$(ENGINE_DIR)/place/placed.odb OUT=$(ENGINE_DIR)/abstract)

$(ENGINE_CHAINS): $(ENGINE_DIR)/place/placed.odb

floorplan-engine: $(ENGINE_DIR)/scan/scan.odb
place-engine: $(ENGINE_DIR)/place/placed.odb
abstract-engine: $(ENGINE_DIR)/abstract/rxe_engine.lef $(foreach corner,$(CORNERS),$(ENGINE_DIR)/abstract/rxe_engine_$(corner).lib)

# Top
$(TOP_DIR)/floorplan/inputs.sha256: $(TOP_DIR)/synth/synth.v constraints/rxe_top.func.sdc $(GRADE_VARS_FILE) $(ENGINE_LEF) \
    flow/top/floorplan.tcl tools/hooks/top_floorplan.tcl $(TOP_SETTINGS) $(PNR_COMMON) pnr-force
	$(content_stamp)

$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_DIR)/floorplan/inputs.sha256 $(ENGINE_DIR)/$(ENGINE_VIEW_SOURCE)/rxe_engine_SS.lib
	$(call run_stage,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan/floorplan.log,\
	  $(TOP_ENV) NETLIST=$(TOP_DIR)/synth/synth.v OUT=$(TOP_DIR)/floorplan)

$(TOP_DIR)/scan/inputs.sha256: $(TOP_DIR)/floorplan/floorplan.odb flow/common/scan_stage.tcl pnr-force
	$(content_stamp)

$(TOP_DIR)/scan/scan.odb: $(TOP_DIR)/scan/inputs.sha256
	$(call run_stage,flow/common/scan_stage.tcl,$(TOP_DIR)/scan/scan.log,\
	  $(TOP_ENV) INPUT=$(TOP_DIR)/floorplan/floorplan.odb OUT=$(TOP_DIR)/scan)

$(TOP_DIR)/place/inputs.sha256: $(TOP_DIR)/scan/scan.odb $(ENGINE_DIR)/$(ENGINE_VIEW_SOURCE)/rxe_engine_SS.lib $(TOP_SETTINGS) \
    $(ENGINE_CHAINS) flow/common/place_stage.tcl $(PNR_COMMON) pnr-force
	$(content_stamp)

$(TOP_DIR)/place/placed.odb: $(TOP_DIR)/place/inputs.sha256
	$(call run_stage,flow/common/place_stage.tcl,$(TOP_DIR)/place/place.log,\
	  $(TOP_ENV) INPUT=$(TOP_DIR)/scan/scan.odb OUT=$(TOP_DIR)/place)

floorplan-top: $(TOP_DIR)/scan/scan.odb
place-top: $(TOP_DIR)/place/placed.odb

# Pictures and the floorplan check
%/placed.png: %/placed.odb scripts/draw_layout.tcl
	@echo "picture $@"
	@env KIT_TCL=$(abspath $(KIT_TCL)) DEF=$*/placed.def PICTURE=$@ \
	  BLOCK_LEFS="$(if $(findstring rxe_top,$*),$(ENGINE_LEF))" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash scripts/draw_layout.tcl > $*/picture.log 2>&1 || { tail -20 $*/picture.log; exit 1; }

pictures: $(ENGINE_DIR)/place/placed.png $(TOP_DIR)/place/placed.png

check-floorplan: $(ENGINE_DIR)/place/placed.odb $(TOP_DIR)/place/placed.odb
	env KIT_TCL=$(abspath $(KIT_TCL)) SETTINGS=$(ENGINE_SETTINGS) BLOCK_LEFS= DEF=$(ENGINE_DIR)/place/placed.def \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl > $(ENGINE_DIR)/place/check.log 2>&1; \
	  status=$$?; grep -E "FAIL|CHECK|utilization|^chain" $(ENGINE_DIR)/place/check.log; test $$status -eq 0
	env KIT_TCL=$(abspath $(KIT_TCL)) SETTINGS=$(TOP_SETTINGS) BLOCK_LEFS=$(ENGINE_LEF) \
	  BLOCK_DEFS=$(ENGINE_DIR)/place/placed.def DEF=$(TOP_DIR)/place/placed.def \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl > $(TOP_DIR)/place/check.log 2>&1; \
	  status=$$?; grep -E "FAIL|CHECK|utilization|^clock" $(TOP_DIR)/place/check.log; test $$status -eq 0

pnr-force:
