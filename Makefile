# Fiesole-RXE implementation flow

include tools/tools.mk

.DEFAULT_GOAL := help
.PHONY: help kit synth-engine synth-top trial unit-sizes versions FORCE

# Shared with the layout stages (flow/pnr.mk)
#   THREADS         thread count of every tool run (PNR_THREADS too)
#   KIT_TCL         the set-up's file lists, for Tcl: kit_tech_lef, kit_cell_lefs,
#                   kit_macro_lefs, kit_macro_libs, kit_cell_libs(CORNER) and
#                   kit_libs(CORNER) for SS, TT and FF (LVT first, SRAMs last),
#                   kit_rc_tcl and kit_tracks_tcl
#   CELLS_TCL       cell lists, sourced by every stage: dont_use_cells,
#                   clock_buffers, clock_root_buffer, clock_inverters,
#                   clock_gate_cell, clock_gate_fanout, hold_buffers, hold_buffer, tie_high,
#                   tie_low, tap_cell, filler_cells, decap_cells, fill_cells,
#                   scan_flop, scan_flop_map and lockup_latch
#   MARGINS_TCL     margins in ps: setup_margin_place, setup_margin_cts,
#                   setup_margin_grt, setup_margin_drt and hold_margin
#   ENGINE_NETLIST  synthesized partition, with cells.txt and summary.txt beside it
#   TOP_NETLIST     synthesized top, rxe_engine left as a black box
#   SYNTHESIS, ROUTER, SIMULATOR, EQUIVALENCE and PNR come from tools/tools.mk
THREADS := 4
PNR_THREADS := $(THREADS)

# Speed grade: 800 (the main product, in build/) or 900 (in build/900/). Each
# grade has its sign-off configurations, signoff/rxe_engine.toml and
# signoff/rxe_top.toml or signoff/rxe_engine_900.toml and rxe_top_900.toml,
# whose function modes give the clock periods and port budgets as vars, and
# each configuration names the design file that the bench and the power run
# read. make passes the vars to every tool in its environment.
GRADE ?= 800
GRADES := 800 900
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE): the grades are $(GRADES))
endif
GRADE_SUFFIX := $(if $(filter 800,$(GRADE)),,_$(GRADE))
BUILD := build$(if $(GRADE_SUFFIX),/$(GRADE))
ENGINE_NAME := rxe_engine$(GRADE_SUFFIX)
TOP_NAME := rxe_top$(GRADE_SUFFIX)
ENGINE_CONFIG := signoff/$(ENGINE_NAME).toml
TOP_CONFIG := signoff/$(TOP_NAME).toml
SIGNOFF_DIR := build/signoff
GRADE_VARS := $(shell python3 flow/grade_vars.py $(ENGINE_CONFIG) $(TOP_CONFIG))
ifeq ($(GRADE_VARS),)
$(error the grade's vars could not be read from $(ENGINE_CONFIG) and $(TOP_CONFIG))
endif
$(foreach assignment,$(GRADE_VARS),$(eval export $(assignment)))
# The same names, for a run that must not see them (the hand-off SDCs stand alone)
GRADE_UNSET := $(foreach assignment,$(GRADE_VARS),-u $(firstword $(subst =, ,$(assignment))))
design_file = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb")).get("design", "design.json"))' $(1))
ENGINE_DESIGN := $(call design_file,$(ENGINE_CONFIG))
TOP_DESIGN := $(call design_file,$(TOP_CONFIG))
# The vars as a file, rewritten only when they change, so that the stages
# that read the constraints first rerun for a new value
GRADE_VARS_FILE := $(BUILD)/grade.vars

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(BUILD)/kit
KIT_TCL := $(KIT_DIR)/kit.tcl
CELLS_TCL := flow/cells.tcl
MARGINS_TCL := flow/margins.tcl
ENGINE_SYNTH := $(BUILD)/rxe_engine/synth
TOP_SYNTH := $(BUILD)/rxe_top/synth
ENGINE_NETLIST := $(ENGINE_SYNTH)/synth.v
TOP_NETLIST := $(TOP_SYNTH)/synth.v

# RTL file lists from the designs' descriptions
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ENGINE_RTL := $(call design_files,designs/rxe_engine.json)
TOP_RTL := $(if $(wildcard design.json),$(call design_files,design.json),$(wildcard rtl/*.sv))

# Rewrite a stamp only when the contents of its inputs or the run's words
# change, so that a stage reruns for new contents and never for a new date.
# The new stamp goes to a file named after its shell, so that makes running
# side by side never write the same temporary file.
define stamp_inputs
	@mkdir -p $(@D)
	@new=$@.new$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(STAMP_WORDS)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "changed: $@"; fi
endef

help: ## list the targets
	@awk -F':.*## ' '/^[a-z][a-z0-9-]*:.*## / { printf "  %-18s %s\n", $$1, $$2 }' $(MAKEFILE_LIST)

# Technology set-up
KIT_INPUTS := flow/kit/build_kit.py $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_64x21,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib $(PLATFORM_DIR)/lef/$(macro).lef) \
  $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl

$(KIT_DIR)/inputs.sha256: $(KIT_INPUTS) FORCE
	$(stamp_inputs)

$(KIT_TCL): $(KIT_DIR)/inputs.sha256
	python3 flow/kit/build_kit.py $(PLATFORM_DIR) $(KIT_DIR)
	@touch $@

kit: $(KIT_TCL) ## ASAP7 set-up in the grade's build folder

$(GRADE_VARS_FILE): FORCE
	@mkdir -p $(@D)
	@new=$@.new$$$$; echo '$(GRADE_VARS)' > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "changed: $@"; fi

# Synthesis of the partition
SYNTH_COMMON := tools/synth.tcl tools/tools.mk $(CELLS_TCL) $(KIT_DIR)/inputs.sha256 $(GRADE_VARS_FILE)

$(ENGINE_SYNTH)/inputs.sha256: private STAMP_WORDS = $(ENGINE_RTL)
$(ENGINE_SYNTH)/inputs.sha256: $(ENGINE_RTL) constraints/rxe_engine.func.sdc $(SYNTH_COMMON) FORCE
	$(stamp_inputs)

$(ENGINE_NETLIST): $(ENGINE_SYNTH)/inputs.sha256 | $(KIT_TCL)
	@echo "synthesis of rxe_engine"
	@$(call synthesize,rxe_engine,$(ENGINE_RTL),constraints/rxe_engine.func.sdc,$(ENGINE_SYNTH),,)
	@cat $(ENGINE_SYNTH)/summary.txt

synth-engine: $(ENGINE_NETLIST) ## synthesis of rxe_engine

# Synthesis of the top, the partition a black box
$(TOP_SYNTH)/inputs.sha256: private STAMP_WORDS = $(TOP_RTL)
$(TOP_SYNTH)/inputs.sha256: $(TOP_RTL) constraints/rxe_top.func.sdc $(SYNTH_COMMON) FORCE
	$(stamp_inputs)

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256 | $(KIT_TCL)
	@echo "synthesis of rxe_top"
	@$(call synthesize,rxe_top,$(TOP_RTL),constraints/rxe_top.func.sdc,$(TOP_SYNTH),rxe_engine,)
	@cat $(TOP_SYNTH)/summary.txt

synth-top: $(TOP_NETLIST) ## synthesis of rxe_top, rxe_engine a black box

# Lane trial: the partition at LANES=4 and LANES=5
TRIAL_LANES := 4 5

$(ENGINE_SYNTH)/trial_lanes%/inputs.sha256: private STAMP_WORDS = $(ENGINE_RTL) LANES=$*
$(ENGINE_SYNTH)/trial_lanes%/inputs.sha256: $(ENGINE_RTL) constraints/rxe_engine.func.sdc $(SYNTH_COMMON) FORCE
	$(stamp_inputs)

$(ENGINE_SYNTH)/trial_lanes%/synth.v: $(ENGINE_SYNTH)/trial_lanes%/inputs.sha256 | $(KIT_TCL)
	@echo "synthesis of rxe_engine at LANES=$*"
	@$(call synthesize,rxe_engine,$(ENGINE_RTL),constraints/rxe_engine.func.sdc,$(ENGINE_SYNTH)/trial_lanes$*,,LANES=$*)

.SECONDARY: $(foreach lanes,$(TRIAL_LANES),$(ENGINE_SYNTH)/trial_lanes$(lanes)/inputs.sha256)

trial: $(foreach lanes,$(TRIAL_LANES),$(ENGINE_SYNTH)/trial_lanes$(lanes)/synth.v) ## rxe_engine at LANES=4 and 5
	@printf "%-6s %8s %8s %10s %8s\n" LANES cells flops area_um2 SLVT
	@for lanes in $(TRIAL_LANES); do \
	  awk -v lanes=$$lanes '{ value[$$1] = $$2 } END { printf "%-6s %8s %8s %10s %8s\n", lanes, value["cells"], value["flops"], value["area_um2"], value["SLVT_share"] }' \
	    $(ENGINE_SYNTH)/trial_lanes$$lanes/summary.txt; \
	done

# Cells and flops of the top by unit, from the flat netlist and from a run
# with the units kept as modules
TOP_UNITS_SYNTH := $(BUILD)/rxe_top/synth_units
TOP_SIZES := $(BUILD)/rxe_top/sizes

$(TOP_UNITS_SYNTH)/inputs.sha256: private STAMP_WORDS = $(TOP_RTL)
$(TOP_UNITS_SYNTH)/inputs.sha256: $(TOP_RTL) constraints/rxe_top.func.sdc $(SYNTH_COMMON) tools/synth_units.tcl FORCE
	$(stamp_inputs)

$(TOP_UNITS_SYNTH)/synth.v: $(TOP_UNITS_SYNTH)/inputs.sha256 | $(KIT_TCL)
	@echo "synthesis of rxe_top with its units kept"
	@$(call synthesize_units,rxe_top,$(TOP_RTL),constraints/rxe_top.func.sdc,$(TOP_UNITS_SYNTH),rxe_engine,)

unit-sizes: $(TOP_NETLIST) $(TOP_UNITS_SYNTH)/synth.v ## cells and flops of rxe_top by unit
	python3 checks/unit_sizes.py --netlist $(TOP_NETLIST) --summary $(TOP_SYNTH)/summary.txt \
	  --kept $(TOP_UNITS_SYNTH)/synth.v --kept-summary $(TOP_UNITS_SYNTH)/summary.txt \
	  --liberty-dir $(KIT_DIR)/lib --out $(TOP_SIZES)

versions: ## print the tools' versions
	@$(TOOL_VERSIONS)

FORCE:

# Layout stages, then the hand-off views
-include flow/pnr.mk
-include flow/route.mk
-include flow/handoff.mk

# Equivalence
include tools/equivalence.mk

# Own checks
-include checks/checks.mk

# Power by kind and at idle
include checks/power.mk

# Placed-design checks: unconstrained endpoints, constraints that match
# nothing, illegal macros and supply pins on no net
check_placed = env $(1) INPUT=$(2) $(PNR) flow/common/check_placed.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^CHECK|not found|unconstrained endpoint|missing set_(input|output)_delay' $(3); \
  if [ $$status -ne 0 ] || grep -qE 'not found|unconstrained endpoint|missing set_(input|output)_delay' $(3) \
    || ! grep -q '^CHECK PASSED' $(3); then echo "placed-design check of $(2) FAILED"; exit 1; fi

.PHONY: check-placed-engine check-placed-top

check-placed-engine: $(ENGINE_DIR)/place/placed.odb ## constraints, macros and supplies of the placed partition
	@$(call check_placed,$(ENGINE_ENV),$<,$(ENGINE_DIR)/place/check_placed.log)

check-placed-top: $(TOP_DIR)/place/placed.odb ## constraints, macros and supplies of the placed top
	@$(call check_placed,$(TOP_ENV),$<,$(TOP_DIR)/place/check_placed.log)

# Early sign-off of the partition on its placed DEF and of the top on its
# synthesized netlist, since the top is placed only on the routed partition
early-engine: $(ENGINE_DIR)/place/placed.def ## constraints and taps of the placed partition
	signoff run $(ENGINE_CONFIG) --early $(ENGINE_DIR)/place/placed.def -j $(THREADS) --out $(SIGNOFF_DIR)/early-$(ENGINE_NAME)

early-top: $(TOP_NETLIST) ## constraints of the synthesized top
	signoff run $(TOP_CONFIG) --early $(TOP_NETLIST) -j $(THREADS) --out $(SIGNOFF_DIR)/early-$(TOP_NAME)

early: early-engine early-top ## constraints and taps of both levels before routing

# Continuous integration
# The steps run side by side, CI_JOBS at a time, each with its output in a log
# of its own. Each step takes at most CI_THREADS threads, but the top's
# sign-off, the longest, takes CI_TOP_THREADS, so that any four steps together
# stay within 6 + 3 x 3 = 15 threads, the machine's cores.
CI_JOBS := 4
CI_THREADS := 3
CI_TOP_THREADS := 6
CI_LOGS := $(BUILD)/ci

# Sign-off groups, each run into a folder of its own
# Mutants and coverage run at both levels, whose benches pass
CI_SIGNOFF_ENGINE := lock,design,bench,mutants,coverage
CI_SIGNOFF_TOP := lock,design,bench,mutants,coverage
# The other grade's configurations: lock and design
CI_SIGNOFF_OTHER := lock,design
config_for_grade = signoff/$(1)$(if $(filter 800,$(2)),,_$(2)).toml
CI_OTHER_CONFIGS := $(filter-out $(ENGINE_CONFIG) $(TOP_CONFIG),\
  $(foreach grade,$(GRADES),$(call config_for_grade,rxe_engine,$(grade)) $(call config_for_grade,rxe_top,$(grade))))
ci_signoff = signoff run $(1) --only $(2) -j $(3) --out $(SIGNOFF_DIR)/ci-$(basename $(notdir $(1)))

# Steps, the longest chains first, since make starts them in this order
CI_STEPS := ci-signoff-top ci-kit ci-place ci-early-engine ci-synth-top ci-early-top ci-signoff-engine \
  ci-equiv-engine ci-equiv-engine-test ci-signoff-other ci-check-placed ci-targets
.PHONY: ci signoff-ci early early-engine early-top $(CI_STEPS)

ci-signoff-top: private CI_COMMAND = $(call ci_signoff,$(TOP_CONFIG),$(CI_SIGNOFF_TOP),$(CI_TOP_THREADS))
ci-signoff-engine: private CI_COMMAND = $(call ci_signoff,$(ENGINE_CONFIG),$(CI_SIGNOFF_ENGINE),$(THREADS))
ci-signoff-other: private CI_COMMAND = failed=""; for name in $(basename $(notdir $(CI_OTHER_CONFIGS))); do \
  $(call ci_signoff,signoff/$$name.toml,$(CI_SIGNOFF_OTHER),$(THREADS)) || failed="$$failed $$name"; done; \
  test -z "$$failed" || { echo "failed:$$failed"; false; }
ci-kit: private CI_COMMAND = $(MAKE) --no-print-directory kit
ci-place: private CI_COMMAND = $(MAKE) --no-print-directory place-engine
ci-check-placed: private CI_COMMAND = $(MAKE) --no-print-directory check-placed-engine
ci-equiv-engine: private CI_COMMAND = $(MAKE) --no-print-directory equiv-engine
ci-equiv-engine-test: private CI_COMMAND = $(MAKE) --no-print-directory equiv-engine-test
ci-early-engine: private CI_COMMAND = $(MAKE) --no-print-directory early-engine
ci-synth-top: private CI_COMMAND = $(MAKE) --no-print-directory synth-top
ci-early-top: private CI_COMMAND = $(MAKE) --no-print-directory early-top
ci-targets: private CI_COMMAND = $(MAKE) --no-print-directory check-targets CHECK_TARGET_LEVELS=rxe_engine

# Build the shared inputs in one step before the steps that read them
ci-place ci-synth-top: ci-kit
ci-check-placed ci-equiv-engine ci-equiv-engine-test ci-early-engine ci-targets: ci-place
ci-early-top: ci-synth-top

# Run one step with its output in its log, and mark it passed
$(CI_STEPS):
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/$@.passed
	@echo "ci: $@ started"
	@start=$$(date +%s); \
	{ $(CI_COMMAND); } > $(CI_LOGS)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ]; then echo "ci: $@ FAILED after $$seconds s (exit $$status), log $(CI_LOGS)/$@.log"; exit 1; fi; \
	echo $$seconds > $(CI_LOGS)/$@.passed; \
	echo "ci: $@ passed in $$seconds s"

signoff-ci: ci-signoff-top ci-signoff-engine ci-signoff-other ## sign-off of the sources at both levels, and lock and design of the other grade

# Every step runs, even after one fails, and the log of each failed step is shown at the end
ci: ## what continuous integration runs
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time, logs in $(CI_LOGS)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) THREADS=$(CI_THREADS) $(CI_STEPS); \
	seconds=$$(( $$(date +%s) - start )); failed=""; \
	for step in $(CI_STEPS); do \
	  [ -f $(CI_LOGS)/$$step.passed ] && continue; \
	  failed="$$failed $$step"; \
	  if [ -f $(CI_LOGS)/$$step.log ]; then echo "ci: log of $$step"; sed 's/^/    /' $(CI_LOGS)/$$step.log; \
	  else echo "ci: $$step did not run, since a step that it needs failed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAILED:$$failed, after $$seconds s"; exit 1; fi; \
	echo "ci: all $(words $(CI_STEPS)) steps passed in $$seconds s"

# Test cases from the reference model
cases: ## regenerate tests/cases from the reference model
	python3 model/gen_cases.py tests/cases
.PHONY: cases

# The top's bumps as sign-off's power sources, written by its floorplan stage
# and committed for each grade, so that the configuration reads without a build
POWER_SOURCES := signoff/$(TOP_NAME).power.toml
power-sources: $(TOP_DIR)/floorplan/floorplan.odb ## copy the top's bump sources into signoff/
	cp $(TOP_DIR)/floorplan/power_sources.toml $(POWER_SOURCES)
check-power-sources: $(TOP_DIR)/floorplan/floorplan.odb ## the committed bump sources match the floorplan
	@cmp -s $(TOP_DIR)/floorplan/power_sources.toml $(POWER_SOURCES) \
	  || { echo "check-power-sources: $(POWER_SOURCES) differs from the floorplan's; run make power-sources GRADE=$(GRADE)"; exit 1; }
	@echo "check-power-sources: $(POWER_SOURCES) matches the floorplan"
.PHONY: power-sources check-power-sources

# Whole sign-off of one grade (GRADE=800 or 900): both levels from the sources
# to GDS, the sign-off command on each, then the hand-off views and the own
# checks, the routed top's test-mode equivalence among them; every step runs
# and the target fails if any did
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
# The partition's views are timed on its sign-off parasitics, so they are
# written between the partition's sign-off and the top's layout.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
signoff: ## both levels to GDS, full sign-off, the hand-off views and the own checks
	@failed=""; \
	$(MAKE) eco-engine || failed="$$failed partition-flow"; \
	signoff run $(ENGINE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-$(ENGINE_NAME)"; \
	$(MAKE) views-engine || failed="$$failed partition-views"; \
	$(MAKE) eco-top || failed="$$failed top-flow"; \
	$(MAKE) check-power-sources || failed="$$failed power-sources"; \
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-$(TOP_NAME)"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	$(MAKE) -k checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check of the $(GRADE)-MHz grade passed"
.PHONY: signoff
