# Clearable counters on the routed top

source [file join [file dirname [info script]] .. common setup.tcl]
source $::env(SETTINGS)
source [file join $flow_dir common route_common.tcl]

load_corners $::env(INPUT)
read_constraints_after_tree
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
file mkdir $::env(OUT)
set block [block]
set db [ord::get_db]

# Time the released layout on its own extraction
read_extraction [file join $::env(OUT) released.spef]
read_constraints_after_tree
report_corners released

# Record every start cell's master and place, and every net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}

# Take out the fill, recorded so that what the new cells leave free is filled again as it stood
set fill_records {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    lappend fill_records [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
foreach record $fill_records {
  odb::dbInst_destroy [$block findInst [lindex $record 0]]
}
puts "change: [llength $fill_records] fill cells taken out"

global_route -start_incremental

# Find one register of the released netlist by its name, with the brackets as the netlist escapes them
proc register {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach suffix {$_DFF_P_ $_DFFE_PP_ $_SDFF_PP0_ $_SDFFE_PP0P_ $_SDFFCE_PP0P_} {
    set inst [[block] findInst "$escaped$suffix"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "change: no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "change: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a net through buffers and inverters, and return the net of the
# wanted polarity whose driver lies nearest the point, or NULL
proc nearest_copy {net inverted point} {
  set best NULL
  set best_distance inf
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current polarity
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    if {$polarity == $inverted} {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set distance [distance [centre_of [$iterm getInst]] $point]
          if {$distance < $best_distance} {
            set best $current
            set best_distance $distance
          }
        }
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $polarity]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {1 - $polarity}]]
      }
    }
  }
  return $best
}

# Whether a clock net reaches its port through buffers and inverters alone, with no clock gate
proc ungated_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Add a cell of the given master, its pins joined to the given nets, placed
# at the given point or else at the centre of the cells on those nets; a net
# given as +NAME is created
set new_cells {}
proc add_cell {master name connections {point {}}} {
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "change: cannot add $name ($master)"
  }
  set points {}
  set nets {}
  foreach {pin net} $connections {
    if {[string index $net 0] eq "+"} {
      set net [odb::dbNet_create [block] [string range $net 1 end]]
    }
    [$cell findITerm $pin] connect $net
    lappend nets $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $cell && [$other getPlacementStatus] ne "NONE" && [$other getPlacementStatus] ne "UNPLACED"} {
        lappend points [centre_of $other]
      }
    }
  }
  set x 0
  set y 0
  foreach location $points {
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  if {[llength $point] == 2} {
    $cell setLocation {*}$point
  } elseif {[llength $points] > 0} {
    $cell setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  }
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

proc output_net {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "change: [$cell getName] drives no net"
}

# Move a pin from its net to another
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Join a new register to its clock and scan chain: clocked from the leaf net
# of the nearest ungated register of the same clock, and stitched behind the
# nearest scan register of that clock, in front of its successor
proc add_register {name data clock_port} {
  set flop [add_cell $::scan_flop $name [list D $data]]
  set point [centre_of $flop]
  set best ""
  set best_distance inf
  foreach inst [[block] getInsts] {
    if {$inst eq $flop || ![is_scan_flop [$inst getMaster]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root [$inst findITerm CLK]] ne $clock_port || ![ungated_clock $clock]} {
      continue
    }
    set successors 0
    set partitions 0
    foreach iterm [[pin_net $inst QN] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        incr successors
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        incr partitions
      }
    }
    if {$successors != 1 || $partitions != 0} {
      continue
    }
    set distance [distance [centre_of $inst] $point]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "change: no ungated register of $clock_port for $name"
  }
  [$flop findITerm CLK] connect [pin_net $best CLK]
  [$flop findITerm SE] connect [pin_net $best SE]
  set link [pin_net $best QN]
  set successors {}
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors $iterm
    }
  }
  set out [odb::dbNet_create [block] "[string map {\\ {} [ _ ] _ $ _} $name]_qn"]
  [$flop findITerm QN] connect $out
  [$flop findITerm SI] connect $link
  foreach successor $successors {
    $successor disconnect
    $successor connect $out
  }
  puts "change: $name on [[pin_net $best CLK] getName], behind [$best getName] in its chain"
  return $flop
}

# Write decode of the counters, from the released AXI4-Lite registers
proc qn {name} {
  return [pin_net [register $name] QN]
}
set write_point [centre_of [register u_csr.aw_full]]
set inverter INVx1_ASAP7_75t_R
# Each counter's clear drives its 32 data gates
set strong_inverter INVx4_ASAP7_75t_R
set address_bit {}
foreach bit {0 1 2 4} {
  dict set address_bit $bit [output_net [add_cell $inverter u_csr.clear_address_$bit [list A [qn u_csr.aw_addr\[$bit\]] Y +clear_address_$bit]]]
}
set both_full [output_net [add_cell NOR2x1_ASAP7_75t_R u_csr.clear_both_full \
  [list A [qn u_csr.aw_full] B [qn u_csr.w_full] Y +clear_both_full]]]
set write_start [output_net [add_cell AND3x1_ASAP7_75t_R u_csr.clear_write_start \
  [list A $both_full B [qn u_csr.s_axil_bvalid] C [qn u_csr.command_wait] Y +clear_write_start]]]
set high_zero_a [output_net [add_cell AND3x1_ASAP7_75t_R u_csr.clear_high_zero_a \
  [list A [qn u_csr.aw_addr\[9\]] B [qn u_csr.aw_addr\[8\]] C [qn u_csr.aw_addr\[7\]] Y +clear_high_zero_a]]]
set high_zero_b [output_net [add_cell AND3x1_ASAP7_75t_R u_csr.clear_high_zero_b \
  [list A [qn u_csr.aw_addr\[6\]] B [qn u_csr.aw_addr\[5\]] C [qn u_csr.aw_addr\[3\]] Y +clear_high_zero_b]]]
set counter_page [output_net [add_cell AND3x1_ASAP7_75t_R u_csr.clear_counter_page \
  [list A $high_zero_a B $high_zero_b C [dict get $address_bit 4] Y +clear_counter_page]]]
set counter_write [output_net [add_cell AND3x1_ASAP7_75t_R u_csr.clear_counter_write \
  [list A $write_start B $counter_page C [qn u_csr.core_in_reset] Y +clear_counter_write]]]
set no_strobe [output_net [add_cell AND4x1_ASAP7_75t_R u_csr.clear_no_strobe \
  [list A [qn u_csr.w_strb\[0\]] B [qn u_csr.w_strb\[1\]] C [qn u_csr.w_strb\[2\]] D [qn u_csr.w_strb\[3\]] Y +clear_no_strobe]]]
set any_strobe [output_net [add_cell $inverter u_csr.clear_any_strobe [list A $no_strobe Y +clear_any_strobe]]]
set clear_write [output_net [add_cell AND2x2_ASAP7_75t_R u_csr.clear_write \
  [list A $counter_write B $any_strobe Y +clear_write]]]

# Answer a counter write with OKAY outside the core reset: the released
# response register takes SLVERR for it, so its SLVERR bit is cleared for a
# counter word (0x010 to 0x015) while the AXI4-Lite reset is off
set bresp [register u_csr.s_axil_bresp\[1\]]
set not_six_seven [output_net [add_cell OR2x2_ASAP7_75t_R u_csr.clear_not_six_seven \
  [list A [qn u_csr.aw_addr\[2\]] B [qn u_csr.aw_addr\[1\]] Y +clear_not_six_seven]]]
set okay_n [output_net [add_cell NAND3x1_ASAP7_75t_R u_csr.clear_okay_n \
  [list A $counter_write B $not_six_seven C [qn axil_reset_clean] Y +clear_okay_n]]]
set bresp_data [pin_net $bresp D]
set bresp_gate [add_cell AND2x2_ASAP7_75t_R u_csr.clear_bresp_gate [list A $bresp_data B $okay_n Y +clear_bresp_d]]
rewire $bresp D [output_net $bresp_gate]

# Clear requests, one AXI4-Lite register for each counter
set requests {}
for {set n 0} {$n < 6} {incr n} {
  set select {}
  foreach bit {0 1 2} {
    lappend select [expr {($n >> $bit) & 1 ? [dict get $address_bit $bit] : [qn u_csr.aw_addr\[$bit\]]}]
  }
  set decode [output_net [add_cell AND4x1_ASAP7_75t_R u_csr.clear_select_$n \
    [list A $clear_write B [lindex $select 0] C [lindex $select 1] D [lindex $select 2] Y +clear_select_$n]]]
  lappend requests [add_register "u_csr.clear_request\\\[$n\\\]\$_DFF_P_" $decode axil_aclk]
}

# The taken flag, set in the second core cycle of a request
set request_n {}
foreach request $requests {
  lappend request_n [pin_net $request QN]
}
set none_low [output_net [add_cell AND3x1_ASAP7_75t_R u_csr.clear_none_low \
  [list A [lindex $request_n 0] B [lindex $request_n 1] C [lindex $request_n 2] Y +clear_none_low]]]
set none_high [output_net [add_cell AND3x1_ASAP7_75t_R u_csr.clear_none_high \
  [list A [lindex $request_n 3] B [lindex $request_n 4] C [lindex $request_n 5] Y +clear_none_high]]]
set any_request [output_net [add_cell NAND2x1_ASAP7_75t_R u_csr.clear_any_request \
  [list A $none_low B $none_high Y +clear_any_request]]]
set taken [add_register "u_csr.clear_taken\$_DFF_P_" $any_request clk]
set taken_true [output_net [add_cell $inverter u_csr.clear_taken_true [list A [pin_net $taken QN] Y +clear_taken_true]]]

# Gate each counter register's data: bits 1 to 31 clear, and bit 0 takes the
# event of the same cycle; the core reset keeps its priority through the
# released data, which it already holds at 0
set reset_register [register core_reset]
for {set n 0} {$n < 6} {incr n} {
  set low_bit [register "u_csr.counter\[$n\]\[0\]"]
  set point [centre_of $low_bit]
  set clear [output_net [add_cell NOR2x1_ASAP7_75t_R u_csr.clear_counter_$n \
    [list A [pin_net [lindex $requests $n] QN] B $taken_true Y +clear_counter_$n] $point]]
  set clear_n [output_net [add_cell $strong_inverter u_csr.clear_counter_n_$n [list A $clear Y +clear_counter_n_$n] $point]]
  set pulse [register "u_csr.pulse\[$n\]"]
  set pulse_true [nearest_copy [pin_net $pulse QN] 1 [centre_of $pulse]]
  if {$pulse_true eq "NULL"} {
    set pulse_true [output_net [add_cell $inverter u_csr.clear_pulse_$n [list A [pin_net $pulse QN] Y +clear_pulse_$n]]]
  }
  set running [nearest_copy [pin_net $reset_register QN] 0 $point]
  if {$running eq "NULL"} {
    error "change: no copy of the core reset's inverse"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "u_csr.counter\[$n\]\[$bit\]"]
    set data [pin_net $flop D]
    if {$bit == 0} {
      set gate [add_cell AO32x1_ASAP7_75t_R u_csr.clear_gate_${n}_$bit \
        [list A1 $clear A2 $pulse_true A3 $running B1 $clear_n B2 $data Y +clear_data_${n}_$bit] [centre_of $flop]]
    } else {
      set gate [add_cell AND2x2_ASAP7_75t_R u_csr.clear_gate_${n}_$bit \
        [list A $data B $clear_n Y +clear_data_${n}_$bit] [centre_of $flop]]
    }
    rewire $flop D [output_net $gate]
  }
}
puts "change: [llength $new_cells] cells added by the patch"

# Report the worst setup and hold paths through the new nets at each corner
proc report_change_paths {stage} {
  foreach corner {SS FF} {
    foreach delay {max min} {
      puts "$stage: worst $delay path through the change at $corner"
      report_checks -path_delay $delay -corner $corner -through [get_nets clear_*] -format full_clock_expanded -digits 1
    }
  }
}
report_change_paths patched

# Repair setup and hold
source [file join $root_dir tools hooks change_repair.tcl]
report_corners repaired
report_limits repaired

# Legalize the new cells, every start cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells that the stage added, and any start cell that changed
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed "$name [dict get $start_cells $name] -> [[$inst getMaster] getName] [$inst getLocation]"
  }
}
set hold_cells 0
foreach inst $added {
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr hold_cells
  }
}
puts "change: [llength $added] cells added ($hold_cells hold cells), [llength $changed] start cells changed"
if {[llength $changed] > 0} {
  error "change: start cells changed: [join [lrange $changed 0 19] {; }]"
}

# Put back every fill cell that no new cell covers
set covered [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach record $fill_records {
  lassign $record name master x y orient status
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  $cell setOrient $orient
  $cell setLocation $x $y
  set box [$cell getBBox]
  set free 1
  if {[dict exists $covered [$box yMin]]} {
    foreach span [dict get $covered [$box yMin]] {
      if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    $cell setPlacementStatus $status
    incr restored
  } else {
    odb::dbInst_destroy $cell
  }
}
puts "change: [expr {[llength $fill_records] - $restored}] fill cells under new cells left out"

# Destroy the wires of every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "change: [llength $touched] nets to route"
global_route -end_incremental

# Route the touched nets
set drc_file [file join $::env(OUT) change_drc.rpt]
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Fill the gaps and tie the supplies
filler_placement -prefix CHANGE_FILL_ $fill_cells
connect_supplies
check_placement -verbose
file delete $drc_file
drt::check_drc -output_file $drc_file
puts "change: [count_markers $drc_file] router rule violations"

save_stage $::env(OUT) change
write_gds change
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $::env(OUT) change.v]

read_extraction [file join $::env(OUT) change.spef]
read_constraints_after_tree
report_corners change
report_limits change
report_change_paths change
