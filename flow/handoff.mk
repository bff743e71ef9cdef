# Hand-off views of both levels

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SPEF_ENGINE ?= $(SIGNOFF_DIR)/$(ENGINE_NAME)/parasitics
HANDOFF_SPEF_TOP ?= $(SIGNOFF_DIR)/$(TOP_NAME)/parasitics
HANDOFF_SCRIPTS := flow/handoff/views.tcl $(PNR_COMMON) flow/common/route_common.tcl
HANDOFF_GDS_SCRIPTS := flow/handoff/gds.tcl flow/handoff/sram_abstracts.py flow/handoff/unify_cells.py \
  scripts/merge_gds.py $(KIT_TCL)
HANDOFF_MODES := func shift

.PHONY: handoff handoff-engine handoff-top check-model check-handoff-sdc

# Views of one level
# $(1) level, $(2) its layout folder, $(3) settings, $(4) sign-off parasitics folder,
# $(5) partition views by corner (CORNER in the name), $(6) partition LEF and hand-off GDS
define handoff_level
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_WORK := $(2)/handoff
$(1)_HANDOFF_ENV = $(PNR_ENV) SETTINGS=$(3) SDC_FILE=constraints/$(1).func.sdc \
  INPUT=$(2)/eco/eco.odb OUT=$(HANDOFF_DIR)/$(1) WORK=$(2)/handoff
$(1)_HANDOFF_FILES := $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).gds \
  $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).$(mode).sdc))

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

# List the views with their checksums and the commit that made them
$(HANDOFF_DIR)/$(1)/manifest.txt: $$($(1)_HANDOFF_FILES) $(HANDOFF_DIR)/$(1)/$(1).physical.v
	@{ echo "# $(1) hand-off views of the $(GRADE)-MHz grade, written by make handoff at commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD || echo ' with changes')"; \
	  cd $(HANDOFF_DIR)/$(1) && sha256sum $$(notdir $$^); } > $$@
	@cat $$@
endef

$(eval $(call handoff_level,rxe_engine,$(ENGINE_DIR),$(ENGINE_SETTINGS),$(HANDOFF_SPEF_ENGINE),,))
$(eval $(call handoff_level,rxe_top,$(TOP_DIR),$(TOP_SETTINGS),$(HANDOFF_SPEF_TOP),\
  $(ENGINE_VIEWS)/rxe_engine_CORNER.lib,$(ENGINE_VIEW_LEF) $(HANDOFF_DIR)/rxe_engine/rxe_engine.gds))

# SDC of one level and mode at each corner, its port budgets resolved on the
# layout as sign-off resolves them, so that nothing is sourced
# $(1) level, $(2) its layout folder, $(3) mode, $(4) partition LEF, $(5) partition views by corner
define handoff_sdc
$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).$(3).sdc): $(HANDOFF_DIR)/$(1)/$(1)_%.$(3).sdc: \
    $(HANDOFF_DIR)/$(1)/$(1)_%.spef $(2)/eco/eco.def constraints/$(1).$(3).sdc $(4) $(subst CORNER,%,$(5)) \
    flow/handoff/sdc.tcl $(KIT_TCL)
	@mkdir -p $$(@D) $(2)/handoff
	@echo "sdc $$@"
	@env KIT_TCL=$(KIT_TCL) CORNER=$$* DEF=$(2)/eco/eco.def SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$*.spef \
	  SDC=constraints/$(1).$(3).sdc BLOCK_LEFS="$(4)" BLOCK_LIBS="$(strip $(subst CORNER,$$*,$(5)))" OUT=$$@ THREADS=$(THREADS) \
	  $(OPENROAD) -exit -no_splash flow/handoff/sdc.tcl > $(2)/handoff/sdc_$(3)_$$*.log 2>&1 \
	  || { rm -f $$@; grep -E "^FAIL|Error" $(2)/handoff/sdc_$(3)_$$*.log || tail -20 $(2)/handoff/sdc_$(3)_$$*.log; exit 1; }
	@grep -E "^[a-z_]+: " $(2)/handoff/sdc_$(3)_$$*.log
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,rxe_engine,$(ENGINE_DIR),$(mode),,)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,rxe_top,$(TOP_DIR),$(mode),$(ENGINE_VIEW_LEF),\
  $(ENGINE_VIEWS)/rxe_engine_CORNER.lib)))

handoff-engine: $(HANDOFF_DIR)/rxe_engine/manifest.txt ## hand-off views of rxe_engine in the grade's handoff folder
handoff-top: $(HANDOFF_DIR)/rxe_top/manifest.txt ## hand-off views of rxe_top in the grade's handoff folder
handoff: handoff-engine handoff-top ## hand-off views of both levels, after the sign-off of each

# Each level's Liberty models against its routed netlist with the sign-off
# parasitics at every corner: port slack within 1 ps in the partition and
# 5 ps at the top, and input pin loads within 0.1 fF
# A femtofarad on the partition's pins cost the top's path into
# u_engine1/cfg_wdata[11] 8 ps, so 0.1 fF stays under 1 ps.
# ENGINE_MODEL checks another set of partition models, such as the flow's.
MODEL_LEVELS ?= rxe_engine rxe_top
MODEL_CORNERS ?= $(CORNERS)
ENGINE_MODEL ?= $(HANDOFF_DIR)/rxe_engine/rxe_engine_CORNER.lib
TOP_MODEL ?= $(HANDOFF_DIR)/rxe_top/rxe_top_CORNER.lib
MODEL_LIMIT_PS_rxe_engine := 1
MODEL_LIMIT_PS_rxe_top := 5
MODEL_CAP_LIMIT_FF := 0.1
check-model: ## each level's timing models against its routed netlist
	@failed=""; \
	for level in $(MODEL_LEVELS); do \
	  if [ $$level = rxe_engine ]; then model=$(ENGINE_MODEL); spef=$(HANDOFF_SPEF_ENGINE)/CORNER.spef; libs=""; \
	    limit=$(MODEL_LIMIT_PS_rxe_engine); \
	  else model=$(TOP_MODEL); spef=$(HANDOFF_DIR)/rxe_top/rxe_top_CORNER.spef; libs=$(ENGINE_VIEWS)/rxe_engine_CORNER.lib; \
	    limit=$(MODEL_LIMIT_PS_rxe_top); fi; \
	  echo "$$level: $$model"; \
	  $(PYTHON) checks/model_check.py --top $$level --netlist $(HANDOFF_DIR)/$$level/$$level.v --model $$model \
	    --spef $$spef --sdc constraints/$$level.func.sdc --libs "$$libs" --corners $(MODEL_CORNERS) \
	    --kit-tcl $(KIT_TCL) --sta "$(STA)" --threads $(CHECK_THREADS) --limit $$limit \
	    --cap-limit $(MODEL_CAP_LIMIT_FF) --driven --out $(CHECKS_OUT)/model/$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK-MODEL FAIL:$$failed"; exit 1; fi; echo "CHECK-MODEL PASS"

# The hand-off SDCs in sessions of their own on the hand-off views, against
# the sign-off slack of each mode at every corner, without the grade's vars in the
# environment, since each SDC must stand alone; CHECK_SDC_DIR takes the SDCs
# from another folder
HANDOFF_SDC_LEVELS ?= rxe_engine rxe_top
HANDOFF_SDC_CORNERS ?= $(CORNERS)
HANDOFF_SDC_LIMIT_PS := 1
CHECK_SDC_DIR ?=
check-handoff-sdc: ## the hand-off SDCs alone against the sign-off slack, within 1 ps
	@failed=""; \
	for level in $(HANDOFF_SDC_LEVELS); do \
	  if [ $$level = rxe_engine ]; then signoff=$(dir $(patsubst %/,%,$(HANDOFF_SPEF_ENGINE))); libs=""; \
	  else signoff=$(dir $(patsubst %/,%,$(HANDOFF_SPEF_TOP))); libs=$(HANDOFF_DIR)/rxe_engine/rxe_engine_CORNER.lib; fi; \
	  env $(GRADE_UNSET) $(PYTHON) checks/handoff_sdc.py --level $$level --views $(HANDOFF_DIR)/$$level \
	    $(if $(CHECK_SDC_DIR),--sdc-dir $(CHECK_SDC_DIR)) --libs "$$libs" --signoff $$signoff \
	    --modes $(HANDOFF_MODES) --corners $(HANDOFF_SDC_CORNERS) --kit-tcl $(KIT_TCL) --sta "$(STA)" \
	    --jobs $(CHECK_THREADS) --limit $(HANDOFF_SDC_LIMIT_PS) --out $(CHECKS_OUT)/handoff_sdc/$$level \
	    || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK-HANDOFF-SDC FAIL:$$failed"; exit 1; fi; echo "CHECK-HANDOFF-SDC PASS"
