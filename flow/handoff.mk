# Hand-off views of both levels

HANDOFF_DIR := build/handoff
HANDOFF_SPEF_ENGINE ?= build/signoff/rxe_engine/parasitics
HANDOFF_SPEF_TOP ?= build/signoff/rxe_top/parasitics
HANDOFF_SCRIPTS := flow/handoff/views.tcl $(PNR_COMMON) flow/common/route_common.tcl
HANDOFF_GDS_SCRIPTS := flow/handoff/gds.tcl flow/handoff/sram_abstracts.py flow/handoff/unify_cells.py \
  scripts/merge_gds.py $(KIT_TCL)

.PHONY: handoff handoff-engine handoff-top check-model

# Views of one level
# $(1) level, $(2) its layout folder, $(3) settings, $(4) sign-off parasitics folder,
# $(5) partition views by corner (CORNER in the name), $(6) partition LEF and hand-off GDS
define handoff_level
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_WORK := $(2)/handoff
$(1)_HANDOFF_ENV = $(PNR_ENV) SETTINGS=$(3) SDC_FILE=constraints/$(1).func.sdc \
  INPUT=$(2)/eco/eco.odb OUT=$(HANDOFF_DIR)/$(1) WORK=$(2)/handoff
$(1)_HANDOFF_FILES := $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).gds \
  $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF_DIR)/$(1)/$(1).func.sdc $(HANDOFF_DIR)/$(1)/$(1).shift.sdc

$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/eco/eco.odb $(HANDOFF_SCRIPTS)
	$$(call run_stage,flow/handoff/views.tcl,$(2)/handoff/lef.log,$$($(1)_HANDOFF_ENV) VIEW=lef)

$(HANDOFF_DIR)/$(1)/$(1).physical.v: $(HANDOFF_DIR)/$(1)/$(1).v
$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/eco/eco.odb $(HANDOFF_SCRIPTS)
	$$(call run_stage,flow/handoff/views.tcl,$(2)/handoff/netlist.log,$$($(1)_HANDOFF_ENV) VIEW=netlist)

# Fail on parasitics that are missing or older than the layout, which a new sign-off run must replace
$(foreach corner,$(CORNERS),$(4)/$(corner).spef):
	@echo "handoff: $$@ is missing; run the sign-off of $(1) on this layout first"; exit 1

$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(4)/%.spef $(2)/eco/eco.odb
	@if [ ! $(4)/$$*.spef -nt $(2)/eco/eco.odb ]; then \
	  echo "handoff: $(4)/$$*.spef is older than $(2)/eco/eco.odb; run the sign-off of $(1) again"; exit 1; fi
	@mkdir -p $$(@D)
	cp $(4)/$$*.spef $$@

# Each corner's model in a session of its own, on the sign-off parasitics
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1)_%.spef $(2)/eco/eco.odb constraints/$(1).func.sdc \
    $(subst CORNER,%,$(5)) $(HANDOFF_SCRIPTS)
	$$(call run_stage,flow/handoff/views.tcl,$(2)/handoff/timing_$$*.log,$$($(1)_HANDOFF_ENV) VIEW=liberty \
	  CORNER=$$* SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$*.spef BLOCK_LIBS="$(subst CORNER,$$*,$(5))")

$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/eco/eco.def $(6) $(HANDOFF_GDS_SCRIPTS)
	@mkdir -p $(2)/handoff
	@echo "gds $$@"
	@env KIT_TCL=$(KIT_TCL) PYTHON_EXE=$(PYTHON_EXE) LEVEL=$(1) DEF=$(2)/eco/eco.def WORK=$(2)/handoff GDS=$$@ \
	  BLOCK_LEFS="$(filter %.lef,$(6))" BLOCK_GDS="$(filter %.gds,$(6))" tclsh flow/handoff/gds.tcl \
	  > $(2)/handoff/gds.log 2>&1 || { tail -20 $(2)/handoff/gds.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# List the views with their checksums and the commit that made them
$(HANDOFF_DIR)/$(1)/manifest.txt: $$($(1)_HANDOFF_FILES) $(HANDOFF_DIR)/$(1)/$(1).physical.v
	@{ echo "# $(1) hand-off views, written by make handoff at commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD || echo ' with changes')"; \
	  cd $(HANDOFF_DIR)/$(1) && sha256sum $$(notdir $$^); } > $$@
	@cat $$@
endef

$(eval $(call handoff_level,rxe_engine,$(ENGINE_DIR),$(ENGINE_SETTINGS),$(HANDOFF_SPEF_ENGINE),,))
$(eval $(call handoff_level,rxe_top,$(TOP_DIR),$(TOP_SETTINGS),$(HANDOFF_SPEF_TOP),\
  $(ENGINE_VIEWS)/rxe_engine_CORNER.lib,$(ENGINE_VIEW_LEF) $(HANDOFF_DIR)/rxe_engine/rxe_engine.gds))

handoff-engine: $(HANDOFF_DIR)/rxe_engine/manifest.txt ## hand-off views of rxe_engine in build/handoff
handoff-top: $(HANDOFF_DIR)/rxe_top/manifest.txt ## hand-off views of rxe_top in build/handoff
handoff: handoff-engine handoff-top ## hand-off views of both levels, after the sign-off of each

# The top's Liberty models against its routed netlist at the ports, within 5 ps
MODEL_LEVEL ?= rxe_top
MODEL_DIR ?= $(HANDOFF_DIR)/$(MODEL_LEVEL)
MODEL_BLOCK_LIBS ?= $(if $(filter rxe_top,$(MODEL_LEVEL)),$(ENGINE_VIEWS)/rxe_engine_CORNER.lib)
MODEL_LIMIT_PS := 5
check-model: ## the top's timing models against its routed netlist
	@$(PYTHON) checks/model_check.py --top $(MODEL_LEVEL) --netlist $(MODEL_DIR)/$(MODEL_LEVEL).v \
	  --model $(MODEL_DIR)/$(MODEL_LEVEL)_CORNER.lib --spef $(MODEL_DIR)/$(MODEL_LEVEL)_CORNER.spef \
	  --sdc constraints/$(MODEL_LEVEL).func.sdc --libs "$(MODEL_BLOCK_LIBS)" --corners SS FF \
	  --kit-tcl $(KIT_TCL) --sta "$(STA)" --threads $(CHECK_THREADS) --limit $(MODEL_LIMIT_PS) --driven \
	  --out $(CHECKS_OUT)/model/$(MODEL_LEVEL)
