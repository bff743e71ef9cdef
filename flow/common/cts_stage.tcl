# Clock tree with setup and hold repair

source [file join [file dirname [info script]] setup.tcl]
source $::env(SETTINGS)
source [file join $flow_dir common route_common.tcl]

load_corners $::env(INPUT)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -placement
report_corners place

# Build the trees with bounded skew, through the clock gates
# Each SRAM's gate stands at the macro's clock pin, so the builder times the
# macro as a gated sink of the register tree and gives it no macro tree of its own.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 30

# Buffer the output of any gate that the builder left driving its sinks directly
foreach gate [clock_gates] {
  set output [[$gate findITerm GCLK] getNet]
  set direct 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    set name [$gate getName]
    insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [string map {\[ \\[ \] \\]} [$output getName]]] \
      -buffer_name ${name}_tree -net_name ${name}_tree
    puts "cts: $name drove $direct clock pins with no tree, buffered"
  }
}
repair_clock_nets
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# Count port budgets from the built tree
read_constraints_after_tree
estimate_parasitics -placement
report_corners tree

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin $setup_margin_cts
repair_hold
detailed_placement
connect_supplies
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded -digits 1
report_limits cts
report_utilization cts
report_vt_share cts
report_clock_gates cts
report_clock_slew cts
save_stage $::env(OUT) cts
