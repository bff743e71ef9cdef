# Flat timing across the levels, one corner a session

foreach name {KIT_TCL CORNER TOP TOP_NETLIST TOP_SPEF BLOCK BLOCK_NETLIST BLOCK_SPEF BLOCK_INSTANCES SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    puts "FLAT CHECK FAIL"
    exit 1
  }
}
foreach name {KIT_TCL TOP_NETLIST TOP_SPEF BLOCK_NETLIST BLOCK_SPEF SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL: missing input $::env($name) ($name)"
    puts "FLAT CHECK FAIL"
    exit 1
  }
}

proc fail_now {message} {
  puts "FAIL: $message"
  puts "FLAT CHECK FAIL"
  exit 1
}

set corner $::env(CORNER)
source $::env(KIT_TCL)
if {![info exists kit_libs($corner)]} {
  fail_now "the kit has no corner $corner"
}

# Link the top with every partition copy as its netlist
foreach lib [concat $kit_libs($corner) [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design $::env(TOP)} message]} {
  fail_now "link: $message"
}
# Fail on black boxes, which would leave their paths untimed
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  set hierarchical [get_property $cell is_hierarchical]
  if {($hierarchical && [get_property $cell ref_name] ne $::env(BLOCK)) || (!$hierarchical && [get_property $cell liberty_cell] in {"" NULL})} {
    if {$unlinked < 10} {
      puts "no Liberty cell for [get_full_name $cell] ([get_property $cell ref_name])"
    }
    incr unlinked
  }
}
if {$unlinked > 0} {
  fail_now "$unlinked instances have no timing view"
}
foreach instance $::env(BLOCK_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $::env(BLOCK)} {
    fail_now "$instance is not an instance of $::env(BLOCK)"
  }
}

# Annotate each level's extracted parasitics
puts "reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
foreach instance $::env(BLOCK_INSTANCES) {
  puts "reading $::env(BLOCK_SPEF) for $instance"
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# Read the top's constraints behind a built tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "corner %s: worst setup slack %.1f, worst hold slack %.1f, setup violations %d, hold violations %d" \
  $corner $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

if {$setup > 1e6 || $hold > 1e6} {
  fail_now "no constrained path at corner $corner"
}
if {$setup < 0 || $hold < 0} {
  puts "FAIL: timing is violated at corner $corner"
  puts "FLAT CHECK FAIL"
  exit 1
}
puts "FLAT CHECK PASS"
exit 0
