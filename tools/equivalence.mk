# Equivalence of the placed partition with its RTL

.PHONY: equiv-engine equiv-engine-test equiv-top-test

EQUIV_DIR := $(BUILD)/rxe_engine/equiv
EQUIV_LAYOUT := $(BUILD)/rxe_engine/place/placed.odb
EQUIV_NETLIST ?= $(EQUIV_DIR)/placed.v
EQUIV_BUDGET_S := 600
EQUIV_RSS_GB := 8
# Held inputs: function mode by default; equiv-engine-test holds test mode
EQUIV_CONSTANTS ?= {scan_en: 0, test_mode: 0}

# The checker refuses a path through a symbolic link, and build/ is one, so
# every path that it reads is resolved first
equiv_libraries = $(realpath $(sort $(wildcard $(KIT_DIR)/lib/asap7sc7p5t_*_SS.lib)) $(wildcard $(KIT_DIR)/lib/fakeram*.lib))
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

# Write the netlist of the placed partition
$(EQUIV_DIR)/placed.v: $(EQUIV_LAYOUT) flow/common/write_netlist.tcl flow/cells.tcl
	@mkdir -p $(@D)
	@echo "equiv: netlist of $<"
	@env INPUT=$< NETLIST=$@ $(PNR) flow/common/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

# Copy it without the scan outputs, which the RTL ties low. The buffers that
# drove them are left on a plain wire, where nothing reads them.
$(EQUIV_DIR)/in/netlist.v: $(EQUIV_NETLIST) tools/equivalence.mk
	@mkdir -p $(@D)
	@echo "equiv: netlist copy without scan_out"
	@sed -E -e '/^ *scan_out,$$/d' -e 's/^ *output (\[[0-9]+:0\] )?scan_out;/ wire \1scan_out;/' $< > $@
	@if grep -q -E '^ *output .*scan_out' $@ || ! grep -q -E '^ *wire .*scan_out;' $@; then \
	  echo "equiv: scan_out not taken off $@"; rm -f $@; exit 1; \
	fi

# Write the reference from the RTL, without the scan outputs
$(EQUIV_DIR)/in/rtl.v: $(ENGINE_RTL) designs/rxe_engine.json tools/equivalence.mk | $(KIT_TCL)
	@mkdir -p $(@D)
	@echo "equiv: reference of rxe_engine"
	@$(SYNTHESIS) ref --top rxe_engine $(addprefix --lib ,$(equiv_libraries)) \
	  --remove-port scan_out --threads $(THREADS) --findings $(EQUIV_DIR)/findings.txt \
	  -o $@ $(ENGINE_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@grep -v -E '^(wire|memory|module|file|box) ' $(EQUIV_DIR)/findings.txt | sed 's/^/equiv: finding: /' || true

# Job of the check
define equiv_job
input_paths:
  - [in/rtl.v, in/rtl.v.boxes]
  - [in/netlist.v, in/rtl.v.boxes]
verilog_design1_top: rxe_engine
verilog_design2_top: rxe_engine
liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(equiv_libraries)))]
# The reference holds the word-level cells of the reference writer.
coarse_cells: true
# Registers pair by function, not by name. Under paired registers the checker
# leaves them unmatched (exit 2), even on the synthesized netlist. Each state
# of the netlist after the reset must then act as some state of the RTL.
mode: replace
golden_x: free
clock: [clk]
# Start from eight cycles of reset. A cloned clock gate's latch powers up
# apart from its original's, so before the first low phase of the clock a
# clone can pass an edge that the original stops; with no reset named the
# checker finds no relation for the clones (exit 2 after 531 s).
reset: {rst: 1}
reset_cycles: 8
# Hold the mode. scan_en selects the scan chains, and test_mode opens the
# clock gates.
constants: $(EQUIV_CONSTANTS)
budget_wall_s: $(EQUIV_BUDGET_S)
budget_rss_gb: $(EQUIV_RSS_GB)
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef

# Run the job in its folder and judge the exit status
# $(1) folder, $(2) budget in seconds, $(3) name of the proof in its verdict line
define prove_job
	@cd $$(realpath $(1)) || exit 1; \
	  rm -f report.json eqcheck.log; \
	  echo "equiv: proving in $$PWD, at most $(2) s"; \
	  start=$$(date +%s); \
	  $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' eqcheck.out | tail -1); \
	  if [ $$status -eq 0 ]; then \
	    echo "$(3): PASS in $$seconds s ($$verdict)"; \
	  else \
	    tail -5 eqcheck.out; \
	    echo "$(3): FAIL in $$seconds s ($${verdict:-no verdict}, exit $$status), see $$PWD/report.json"; \
	    exit 1; \
	  fi
endef

# Prove the copy equal to the reference (the name holds commas, so it goes in by a variable)
equiv_engine_name = equiv-engine $(EQUIV_CONSTANTS)
equiv-engine: $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/rtl.v ## equivalence of the placed rxe_engine with its RTL
	$(file > $(EQUIV_DIR)/job.yaml,$(equiv_job))
	$(call prove_job,$(EQUIV_DIR),$(EQUIV_BUDGET_S),$(equiv_engine_name))

# Prove a unit against a mutated copy of its RTL, for check-mutants
MUTANT_PROOF = env PROOF_LIBS="$(equiv_libraries)" PROOF_THREADS=$(THREADS) PROOF_BUDGET_S=$(EQUIV_BUDGET_S) \
  tools/prove_mutant.sh

# The same proof in test mode: clock gates open, scan shift off, in a folder
# of its own
equiv-engine-test: ## equivalence of the placed rxe_engine with its RTL, test_mode at 1
	@$(MAKE) --no-print-directory equiv-engine EQUIV_DIR=$(BUILD)/rxe_engine/equiv-test \
	  EQUIV_CONSTANTS="{scan_en: 0, test_mode: 1}"

# The routed top against its RTL in test mode, each partition a black box
# compared at its pins, in two proofs: the synthesized netlist against the RTL
# after the resets, registers free, and the routed netlist against the
# synthesized one register by register. The checker found no relation between
# the routed netlist's registers and the RTL's in one proof (exit 2 after
# 2,963 s on the gated top), while the two steps take seconds. Both sides hold
# the partitions' scan_in pins at 0, as the sign-off's comparison does: the
# top's chains feed them in the netlist and its scan_in ports in the RTL, and
# with scan_en at 0 nothing reads them.
EQUIV_TOP_DIR := $(BUILD)/rxe_top/equiv-test
EQUIV_TOP_LAYOUT := $(TOP_DIR)/eco/eco.odb
EQUIV_TOP_TEST_MODE ?= 1
EQUIV_TOP_BUDGET_S := 900
EQUIV_TOP_SYNTH := $(EQUIV_TOP_DIR)/synthesized
EQUIV_TOP_ROUTED := $(EQUIV_TOP_DIR)/routed
hold_partition_scan_in = perl -0pi -e '$$n = 0 + s/\.scan_in\((?:\{[^}]*\}|scan_in\[\d+:\d+\])\)/.scan_in(4'"'"'b0000)/g; \
  die "$(1): $$n partition scan inputs, not 4\n" unless $$n == 4' $(1)

# Copy a netlist of the top without scan_out, with the partitions' scan inputs at 0
# $(1) netlist, $(2) copy
define top_netlist_copy
	@mkdir -p $(dir $(2))
	@echo "equiv: copy of $(1) without scan_out, partition scan inputs at 0"
	@perl -0pe 's/,\s*scan_out\);/);/; s/^( *)output (\[[0-9]+:0\] )?scan_out;/$$1wire $$2scan_out;/m' $(1) > $(2)
	@$(call hold_partition_scan_in,$(2)) || { rm -f $(2); exit 1; }
	@if grep -q -E '^ *output .*scan_out' $(2) || ! grep -q -E '^ *wire .*scan_out;' $(2); then \
	  echo "equiv: scan_out not taken off $(2)"; rm -f $(2); exit 1; \
	fi
endef

$(EQUIV_TOP_DIR)/routed.v: $(EQUIV_TOP_LAYOUT) flow/common/write_netlist.tcl flow/cells.tcl
	@mkdir -p $(@D)
	@echo "equiv: netlist of $<"
	@env INPUT=$< NETLIST=$@ $(PNR) flow/common/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

$(EQUIV_TOP_SYNTH)/in/netlist.v: $(TOP_NETLIST) tools/equivalence.mk
	$(call top_netlist_copy,$<,$@)

$(EQUIV_TOP_ROUTED)/in/golden.v: $(TOP_NETLIST) tools/equivalence.mk
	$(call top_netlist_copy,$<,$@)

$(EQUIV_TOP_ROUTED)/in/netlist.v: $(EQUIV_TOP_DIR)/routed.v tools/equivalence.mk
	$(call top_netlist_copy,$<,$@)

$(EQUIV_TOP_SYNTH)/in/rtl.v: $(TOP_RTL) tools/equivalence.mk | $(KIT_TCL)
	@mkdir -p $(@D)
	@echo "equiv: reference of rxe_top, rxe_engine a black box"
	@$(SYNTHESIS) ref --top rxe_top --blackbox rxe_engine $(addprefix --lib ,$(equiv_libraries)) \
	  --remove-port scan_out --threads $(THREADS) --findings $(EQUIV_TOP_SYNTH)/findings.txt \
	  -o $@ $(TOP_RTL) > $(EQUIV_TOP_SYNTH)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_TOP_SYNTH)/reference.log; exit 1; }
	@$(call hold_partition_scan_in,$@) || { rm -f $@; exit 1; }

$(EQUIV_TOP_ROUTED)/in/rtl.v.boxes: $(EQUIV_TOP_SYNTH)/in/rtl.v
	@cp $<.boxes $@

# The synthesized netlist against the RTL. Two clocks: glitches and crossings
# are left to the sign-off. The resets start the run; registers without one
# may hold what serves after it.
define equiv_top_synth_job
input_paths:
  - [in/rtl.v, in/rtl.v.boxes]
  - [in/netlist.v, in/rtl.v.boxes]
verilog_design1_top: rxe_top
verilog_design2_top: rxe_top
liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(equiv_libraries)))]
coarse_cells: true
mode: replace
golden_x: free
reset: {rst_n: 0, axil_aresetn: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
clock: [clk, axil_aclk]
control_rule: off
constants: {scan_en: 0, test_mode: $(EQUIV_TOP_TEST_MODE)}
budget_wall_s: $(EQUIV_TOP_BUDGET_S)
budget_rss_gb: 16
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef

# The routed netlist against the synthesized one, register by register from
# the first frame. The layout flow keeps the registers' names and copies a
# clock gate with more than 40 registers; each copy is taken to power up as
# its original does, and in test mode every gate passes the clock from its
# first low phase on.
define equiv_top_routed_job
input_paths:
  - [in/golden.v, in/rtl.v.boxes]
  - [in/netlist.v, in/rtl.v.boxes]
verilog_design1_top: rxe_top
verilog_design2_top: rxe_top
liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(equiv_libraries)))]
registers: paired
cloned_gates: allow
golden_x: free
clock: [clk, axil_aclk]
control_rule: off
constants: {scan_en: 0, test_mode: $(EQUIV_TOP_TEST_MODE)}
budget_wall_s: $(EQUIV_TOP_BUDGET_S)
budget_rss_gb: 16
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef

equiv-top-test: $(EQUIV_TOP_SYNTH)/in/netlist.v $(EQUIV_TOP_SYNTH)/in/rtl.v \
    $(EQUIV_TOP_ROUTED)/in/golden.v $(EQUIV_TOP_ROUTED)/in/netlist.v $(EQUIV_TOP_ROUTED)/in/rtl.v.boxes ## equivalence of the routed rxe_top with its RTL, test_mode at 1
	$(file > $(EQUIV_TOP_SYNTH)/job.yaml,$(equiv_top_synth_job))
	$(file > $(EQUIV_TOP_ROUTED)/job.yaml,$(equiv_top_routed_job))
	$(call prove_job,$(EQUIV_TOP_SYNTH),$(EQUIV_TOP_BUDGET_S),equiv-top-test synthesized against RTL (test_mode $(EQUIV_TOP_TEST_MODE)))
	$(call prove_job,$(EQUIV_TOP_ROUTED),$(EQUIV_TOP_BUDGET_S),equiv-top-test routed against synthesized (test_mode $(EQUIV_TOP_TEST_MODE)))
