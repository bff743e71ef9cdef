# Functional ECO of the top: clearable event counters (release 1.4)

# The released sources with the change applied, the same for both grades
ECO_PATCH := eco/clear_counters.patch
ECO_SOURCES := build/eco/src
ECO_SOURCES_DONE := $(ECO_SOURCES)/patched
ECO_TOP_NAME := $(TOP_NAME)_eco
ECO_TOP_CONFIG := signoff/$(ECO_TOP_NAME).toml
ECO_TOP_DESIGN := designs/$(ECO_TOP_NAME).json
ECO_TOP_RTL := $(addprefix $(ECO_SOURCES)/,$(call design_files,design.json))
ECO_DIR := $(BUILD)/rxe_top_eco
ECO_TOP_SYNTH := $(ECO_DIR)/synth
ECO_TOP_NETLIST := $(ECO_TOP_SYNTH)/synth.v

.PHONY: eco-sources synth-top-eco

$(ECO_SOURCES)/inputs.sha256: private STAMP_WORDS = patch -p1
$(ECO_SOURCES)/inputs.sha256: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.py) FORCE
	$(stamp_inputs)

# Copy the released RTL, bench and model, then apply the change to the copies
$(ECO_SOURCES_DONE): $(ECO_SOURCES)/inputs.sha256
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model $@
	@cp -r rtl tb model $(ECO_SOURCES)/
	@patch -d $(ECO_SOURCES) -p1 --quiet --forward --no-backup-if-mismatch < $(ECO_PATCH) \
	  || { echo "eco-sources: $(ECO_PATCH) does not apply to the released sources"; exit 1; }
	@touch $@
	@echo "eco-sources: $(ECO_PATCH) applied in $(ECO_SOURCES)"

eco-sources: $(ECO_SOURCES_DONE) ## the released sources with the ECO patch applied

$(ECO_TOP_RTL): $(ECO_SOURCES_DONE)

# Synthesis of the patched top, the partition a black box, as files.synth of the ECO
$(ECO_TOP_SYNTH)/inputs.sha256: private STAMP_WORDS = $(ECO_TOP_RTL)
$(ECO_TOP_SYNTH)/inputs.sha256: $(ECO_SOURCES_DONE) constraints/rxe_top.func.sdc $(SYNTH_COMMON) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_TOP_RTL) $(filter-out FORCE $(ECO_SOURCES_DONE),$^); echo '$(STAMP_WORDS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

$(ECO_TOP_NETLIST): $(ECO_TOP_SYNTH)/inputs.sha256 | $(KIT_TCL)
	@echo "synthesis of the patched rxe_top"
	@$(call synthesize,rxe_top,$(ECO_TOP_RTL),constraints/rxe_top.func.sdc,$(ECO_TOP_SYNTH),rxe_engine,)
	@cat $(ECO_TOP_SYNTH)/summary.txt

synth-top-eco: $(ECO_TOP_NETLIST) ## synthesis of the patched top, the partition a black box

# The change on the released top's routed layout, with the partition's views of the grade
CHANGE_INPUTS := $(TOP_DIR)/eco/eco.odb flow/top/change_stage.tcl tools/hooks/change_repair.tcl tools/hooks/eco_hold.tcl \
  scripts/merge_gds.py $(ROUTE_COMMON) $(ENGINE_VIEW_LIBS) $(ENGINE_VIEW_LEF) $(ENGINE_GDS)

.PHONY: change-top

$(ECO_DIR)/change/inputs.sha256: $(CHANGE_INPUTS) pnr-force
	$(content_stamp)

$(ECO_DIR)/change/change.odb: $(ECO_DIR)/change/inputs.sha256
	$(call run_stage,flow/top/change_stage.tcl,$(ECO_DIR)/change/change.log,$(TOP_ROUTE_ENV) \
	  PNR_THREADS=$(ROUTE_THREADS) INPUT=$(TOP_DIR)/eco/eco.odb OUT=$(ECO_DIR)/change)

$(ECO_DIR)/change/change.def $(ECO_DIR)/change/change.gds $(ECO_DIR)/change/change.v: $(ECO_DIR)/change/change.odb

# Pictures of the ECO'd top, the die and the box around the new cells, which are marked
$(ECO_DIR)/change/change.png: $(ECO_DIR)/change/change.odb scripts/draw_change.tcl
	@echo "picture $@"
	@env KIT_TCL=$(abspath $(KIT_TCL)) DEF=$(ECO_DIR)/change/change.def START_DEF=$(TOP_DIR)/eco/eco.def PICTURE=$@ \
	  ZOOM_PICTURE=$(ECO_DIR)/change/change_zoom.png BLOCK_LEFS="$(ENGINE_VIEW_LEF)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash scripts/draw_change.tcl > $(ECO_DIR)/change/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/change/picture.log; exit 1; }

change-top: $(ECO_DIR)/change/change.odb $(ECO_DIR)/change/change.png $(ECO_TOP_NETLIST) ## the clearable counters as a functional ECO on the routed top
