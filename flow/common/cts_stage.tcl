# Clock tree with setup and hold repair

source [file join [file dirname [info script]] setup.tcl]
source $::env(SETTINGS)
source [file join $flow_dir common route_common.tcl]

load_corners $::env(INPUT)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -placement
report_corners place

# Return the leaf net of a clock net's tree, through buffers alone, with a register nearest a pin
proc nearest_leaf {root iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best $root
  set best_distance inf
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[is_flop $master]} {
        lassign [$sink getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Take the SRAM clock pins off their nets, since the builder would give them a macro tree of their own
set sram_clocks {}
foreach iterm [sram_clock_pins] {
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Build the trees with bounded skew
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 30

# Clock each SRAM from the parent of its nearest register leaf, through a copy of that leaf's buffer at the pin
# A leaf that also drives the 25 fF clock pin over a long wire breaks the clock slew limit at its registers.
foreach item $sram_clocks {
  lassign $item iterm root
  set leaf [nearest_leaf $root $iterm]
  set name [[$iterm getInst] getName]
  if {$leaf eq $root} {
    $iterm connect $root
    puts "cts: $name clocked from [$root getName], which has no tree"
    continue
  }
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_buffer [$term getInst]
    }
  }
  $iterm connect [[$leaf_buffer findITerm A] getNet]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $name/clk] \
    -location [list [microns $x] [microns $y]] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  puts "cts: $name clocked beside [$leaf getName]"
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
