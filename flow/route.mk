# Clock tree, routing, hand-off views and ECO of both levels

PYTHON_EXE ?= python3
ROUTE_THREADS ?= 8
SIGNOFF_SPEF_ENGINE ?=
SIGNOFF_SPEF_TOP ?=

ROUTE_COMMON := $(PNR_COMMON) flow/common/route_common.tcl $(ENGINE_SETTINGS) $(TOP_SETTINGS)
ENGINE_VIEWS := $(ENGINE_DIR)/views
ENGINE_VIEW_LEF := $(ENGINE_VIEWS)/rxe_engine.lef
ENGINE_VIEW_LIBS := $(foreach corner,$(CORNERS),$(ENGINE_VIEWS)/rxe_engine_$(corner).lib)
ENGINE_GDS := $(ENGINE_DIR)/eco/eco.gds
ENGINE_VIEW_SPEF ?= $(SIGNOFF_DIR)/$(ENGINE_NAME)/parasitics

ENGINE_ROUTE_ENV = $(ENGINE_ENV) PYTHON_EXE=$(PYTHON_EXE) BLOCK_LEFS= BLOCK_GDS=
TOP_ROUTE_ENV = $(PNR_ENV) SETTINGS=$(TOP_SETTINGS) SDC_FILE=constraints/rxe_top.func.sdc PYTHON_EXE=$(PYTHON_EXE) \
  BLOCK_LIBS=$(ENGINE_VIEWS)/rxe_engine_SS.lib BLOCK_LIBS_SS=$(ENGINE_VIEWS)/rxe_engine_SS.lib \
  BLOCK_LIBS_FF=$(ENGINE_VIEWS)/rxe_engine_FF.lib BLOCK_LEFS=$(ENGINE_VIEW_LEF) BLOCK_GDS=$(ENGINE_GDS)

.PHONY: cts-engine groute-engine route-engine finish-engine views-engine eco-engine \
  cts-top groute-top route-top finish-top eco-top

# Stages of one level from placement to the ECO
# $(1) level folder, $(2) name of its environment, $(3) further inputs of the tree stage,
# $(4) further inputs of the finish stage, $(5) variable naming the sign-off parasitics folder (SS.spef, FF.spef)
define route_level
$(1)/cts/inputs.sha256: $(1)/place/placed.odb flow/common/cts_stage.tcl $(ROUTE_COMMON) $(3) pnr-force
	$$(content_stamp)

$(1)/cts/cts.odb: $(1)/cts/inputs.sha256
	$$(call run_stage,flow/common/cts_stage.tcl,$(1)/cts/cts.log,$$($(2)) INPUT=$(1)/place/placed.odb OUT=$(1)/cts)

$(1)/groute/inputs.sha256: $(1)/cts/cts.odb flow/common/groute_stage.tcl $(ROUTE_COMMON) pnr-force
	$$(content_stamp)

$(1)/groute/groute.odb: $(1)/groute/inputs.sha256
	$$(call run_stage,flow/common/groute_stage.tcl,$(1)/groute/groute.log,$$($(2)) INPUT=$(1)/cts/cts.odb OUT=$(1)/groute)

$(1)/route/inputs.sha256: $(1)/groute/groute.odb flow/common/droute_stage.tcl $(ROUTE_COMMON) pnr-force
	$$(content_stamp)

$(1)/route/route.odb: $(1)/route/inputs.sha256
	$$(call run_stage,flow/common/droute_stage.tcl,$(1)/route/route.log,$$($(2)) PNR_THREADS=$$(ROUTE_THREADS) \
	  INPUT=$(1)/groute/groute.odb OUT=$(1)/route)

$(1)/final/inputs.sha256: $(1)/route/route.odb flow/common/finish_stage.tcl scripts/merge_gds.py $(ROUTE_COMMON) \
    $(4) pnr-force
	$$(content_stamp)

$(1)/final/final.odb: $(1)/final/inputs.sha256
	$$(call run_stage,flow/common/finish_stage.tcl,$(1)/final/finish.log,$$($(2)) INPUT=$(1)/route/route.odb OUT=$(1)/final)

$(1)/final/final.gds $(1)/final/final.def: $(1)/final/final.odb

$(1)/final/final.png: $(1)/final/final.odb scripts/draw_layout.tcl
	@echo "picture $$@"
	@env KIT_TCL=$$(abspath $$(KIT_TCL)) DEF=$(1)/final/final.def PICTURE=$$@ BLOCK_LEFS="$$(filter %.lef,$(4))" \
	  QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_splash scripts/draw_layout.tcl > $(1)/final/picture.log 2>&1 \
	  || { tail -20 $(1)/final/picture.log; exit 1; }

$(1)/eco/inputs.sha256: $(1)/final/final.odb flow/common/eco_stage.tcl tools/hooks/eco_hold.tcl scripts/merge_gds.py $(ROUTE_COMMON) \
    $(4) $$(wildcard $$($(5))/*.spef) pnr-force
	$$(content_stamp)

$(1)/eco/eco.gds $(1)/eco/eco.def: $(1)/eco/eco.odb

$(1)/eco/eco.odb: $(1)/eco/inputs.sha256
	$$(call run_stage,flow/common/eco_stage.tcl,$(1)/eco/eco.log,$$($(2)) SPEF_DIR=$$($(5)) \
	  INPUT=$(1)/final/final.odb OUT=$(1)/eco)
endef

# Engine partition
$(eval $(call route_level,$(ENGINE_DIR),ENGINE_ROUTE_ENV,,,SIGNOFF_SPEF_ENGINE))

# Write the hand-off views from the partition after its ECO, each corner in a session of its own
$(ENGINE_VIEWS)/inputs.sha256: $(ENGINE_DIR)/eco/eco.odb flow/engine/views_stage.tcl $(ROUTE_COMMON) \
    constraints/rxe_engine.func.sdc tools/hooks/model_timing.tcl pnr-force
	$(content_stamp)

# Time the models on the partition's sign-off parasitics, which must be newer than its layout
$(ENGINE_VIEWS)/parasitics.sha256: $(foreach corner,$(CORNERS),$(ENGINE_VIEW_SPEF)/$(corner).spef) pnr-force
	@for spef in $(filter %.spef,$^); do \
	  if [ ! $$spef -nt $(ENGINE_DIR)/eco/eco.odb ]; then \
	    echo "views: $$spef is older than $(ENGINE_DIR)/eco/eco.odb; run the sign-off of $(ENGINE_NAME) again"; exit 1; fi; \
	done
	$(content_stamp)

$(ENGINE_VIEW_LEF): $(ENGINE_VIEWS)/inputs.sha256
	$(call run_stage,flow/engine/views_stage.tcl,$(ENGINE_VIEWS)/lef.log,\
	  $(ENGINE_ROUTE_ENV) VIEW=lef INPUT=$(ENGINE_DIR)/eco/eco.odb OUT=$(ENGINE_VIEWS))

$(ENGINE_VIEWS)/rxe_engine_%.lib: $(ENGINE_VIEWS)/inputs.sha256 $(ENGINE_VIEWS)/parasitics.sha256
	$(call run_stage,flow/engine/views_stage.tcl,$(ENGINE_VIEWS)/timing_$*.log,\
	  $(ENGINE_ROUTE_ENV) VIEW=liberty CORNER=$* INPUT=$(ENGINE_DIR)/eco/eco.odb OUT=$(ENGINE_VIEWS) \
	  SPEF=$(ENGINE_VIEW_SPEF)/$*.spef)

cts-engine: $(ENGINE_DIR)/cts/cts.odb
groute-engine: $(ENGINE_DIR)/groute/groute.odb
route-engine: $(ENGINE_DIR)/route/route.odb
finish-engine: $(ENGINE_DIR)/final/final.odb $(ENGINE_DIR)/final/final.png
views-engine: $(ENGINE_VIEW_LEF) $(ENGINE_VIEW_LIBS)
eco-engine: $(ENGINE_DIR)/eco/eco.odb

# Top, timed and merged with the routed partition's views
$(eval $(call route_level,$(TOP_DIR),TOP_ROUTE_ENV,$(ENGINE_VIEW_LIBS),$(ENGINE_VIEW_LEF) $(ENGINE_GDS),SIGNOFF_SPEF_TOP))

cts-top: $(TOP_DIR)/cts/cts.odb
groute-top: $(TOP_DIR)/groute/groute.odb
route-top: $(TOP_DIR)/route/route.odb
finish-top: $(TOP_DIR)/final/final.odb $(TOP_DIR)/final/final.png
eco-top: $(TOP_DIR)/eco/eco.odb

# Hold cells of each routed level, by the kind of pin that their chains delay
.PHONY: hold-cells
hold-cells: ## hold cells of both routed levels by the pins that they delay (scan links, data, SRAMs)
	@for db in $(ENGINE_DIR)/eco/eco.odb $(TOP_DIR)/eco/eco.odb; do \
	  [ -f $$db ] || { echo "hold-cells: FAIL $$db is missing"; exit 1; }; \
	  env DB=$$db $(PNR) -threads 1 scripts/hold_cells.tcl > $$db.hold_cells.log 2>&1 \
	    || { tail -5 $$db.hold_cells.log; echo "hold-cells: FAIL on $$db"; exit 1; }; \
	  grep "^hold_cells" $$db.hold_cells.log || { echo "hold-cells: FAIL no count in $$db.hold_cells.log"; exit 1; }; \
	done
