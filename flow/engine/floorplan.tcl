# Engine partition floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir engine settings.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# Size the core from the netlist
set site_name asap7sc7p5t
set placement_site [find_site $site_name]
set sram_area 0.0
set cell_area 0.0
set sram_inputs 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr sram_inputs [expr {[$mterm getName] eq "clk" ? 0 : 1}]
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area + [scan_growth $master]}]
  }
}
set buffer_master [[ord::get_db] findMaster $hold_buffer]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
set hold_area [expr {$sram_inputs * $hold_buffers_per_sram_input * $buffer_area}]
set final_cell_area [expr {$cell_area * (1.0 + $cell_growth) + $hold_area}]
set core_area [expr {($sram_area + $final_cell_area) / ($target_utilization / 100.0)}]
set core_width [expr {$core_area / $core_height}]
puts [format "outline: SRAM %.0f um2, cells with scan %.0f um2, hold buffers %.0f um2 (%d SRAM inputs), growth %.0f%%" \
  $sram_area $cell_area $hold_area $sram_inputs [expr {$cell_growth * 100}]]
puts [format "outline: core %.1f by %.2f um (%.0f um2) for %.1f%% at the routed layout" \
  $core_width $core_height $core_area $target_utilization]

# Make the die and rows
set site_width [microns [$placement_site getWidth]]
set row_height [microns [$placement_site getHeight]]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(round($core_height / $row_height))}]
initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_space
source $kit_tracks_tcl
align_tracks

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Find the SRAMs by master and lane
set trans [macros_by_index fakeram_256x128 lane 4]
set class [macros_by_index fakeram7_64x21 lane 4]
set rules [lindex [macros_of fakeram7_64x256] 0]
if {[llength [macros_of fakeram7_64x256]] != 1} {
  error "expected one fakeram7_64x256 for the rules"
}

# Give every cell the lane pair that its connections lead to. Synthesis names
# only the registers after their module, so the logic between them goes to the
# side that most of its neighbours are on, each net weighted by one over its fanout.
set max_degree 32
set owner [dict create]
set neighbours [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {^g_pair\\?\[(\d+)\\?\]\.} $name -> pair]} {
    dict set owner $name $pair
  } elseif {[regexp {^u_lane(\d+)\.} $name -> lane]} {
    dict set owner $name [expr {$lane / 2}]
  } elseif {![string match _* $name]} {
    dict set owner $name shared
  } else {
    dict set neighbours $name {}
  }
}
dict set owner PORT shared

foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend names PORT
  }
  set degree [llength $names]
  if {$degree < 2 || $degree > $max_degree} {
    continue
  }
  set weight [expr {1.0 / ($degree - 1)}]
  foreach name $names {
    if {![dict exists $neighbours $name]} {
      continue
    }
    foreach other $names {
      if {$other ne $name} {
        dict lappend neighbours $name $other $weight
      }
    }
  }
}

# Label the open cells in waves out from the registers, a tie going to neither pair
set pending [dict keys $neighbours]
set waves 0
while {[llength $pending] > 0} {
  set labels {}
  set rest {}
  foreach name $pending {
    set votes [dict create]
    foreach {other weight} [dict get $neighbours $name] {
      if {[dict exists $owner $other]} {
        set side [dict get $owner $other]
        if {![dict exists $votes $side]} {
          dict set votes $side 0.0
        }
        dict set votes $side [expr {[dict get $votes $side] + $weight}]
      }
    }
    if {[dict size $votes] == 0} {
      lappend rest $name
      continue
    }
    set ranked [lsort -stride 2 -index 1 -real -decreasing $votes]
    set side [lindex $ranked 0]
    if {[llength $ranked] > 2 && [lindex $ranked 1] == [lindex $ranked 3]} {
      set side shared
    }
    lappend labels $name $side
  }
  if {[llength $labels] == 0} {
    break
  }
  dict for {name side} $labels {
    dict set owner $name $side
  }
  set pending $rest
  incr waves
}
foreach name $pending {
  dict set owner $name shared
}

# Sum the cell area, with scan, of each pair and of the rest
set side_area [dict create 0 0.0 1 0.0 shared 0.0]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set side [dict get $owner [$inst getName]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]] + [scan_growth $master]}]
  dict set side_area $side [expr {[dict get $side_area $side] + $area}]
}
puts [format "cells by side after %d waves: lanes 0 and 1 %.0f um2, lanes 2 and 3 %.0f um2, fixup and ports %.0f um2" \
  $waves [dict get $side_area 0] [dict get $side_area 1] [dict get $side_area shared]]

# Share the free width between the lane channels and the fixup for equal cell
# density, the rules SRAM and the halos beside each table taken off first
set trans_width [macro_width [dict get $trans 0]]
set rules_width [macro_width $rules]
set rules_height [macro_height $rules]
set free_width [expr {$core_ux - $core_lx - 4 * $trans_width - $port_channel}]
set open_width [expr {$free_width - 6 * $macro_halo}]
set lane_area [expr {max([dict get $side_area 0], [dict get $side_area 1])}]
set other_area [expr {max([dict get $side_area shared], 1.0)}]
set rules_share [expr {($rules_width + 2 * $macro_halo) * ($rules_height + $macro_halo) / $core_height}]
set channel [expr {($open_width - $rules_share) / (2.0 + $other_area / $lane_area) + 2 * $macro_halo}]
set middle [expr {max($free_width - 2 * $channel, $rules_width + 4 * $macro_halo + $beside_rules)}]
set channel [expr {($free_width - $middle) / 2.0}]
puts [format "columns: lane channels %.1f um, fixup %.1f um, port channel %.1f um" $channel $middle $port_channel]

# Place the west pair, the rules and the east pair from west to east
set x $core_lx
foreach lane {0 1 2 3} {
  set orient [expr {$lane % 2 == 0 ? "MY" : "R0"}]
  set class_inst [dict get $class $lane]
  set class_x [expr {$orient eq "MY" ? $x : $x + $trans_width - [macro_width $class_inst]}]
  place_fixed [dict get $trans $lane] $x $core_ly $orient
  place_fixed $class_inst $class_x [expr {$core_uy - [macro_height $class_inst]}] $orient
  if {$lane % 2 == 0} {
    set x [expr {$x + $trans_width + $channel}]
  } else {
    set x [expr {$x + $trans_width}]
    if {$lane == 1} {
      place_fixed $rules [expr {$x + 2 * $macro_halo}] [expr {$core_uy - $rules_height}] MY
      set x [expr {$x + $middle}]
    }
  }
}

# Keep each lane pair's cells between its two tables, since the ports and the fixup would pull them east
set core_box [[block] getCoreArea]
foreach pair {0 1} {
  set west_box [[dict get $trans [expr {2 * $pair}]] getBBox]
  set east_box [[dict get $trans [expr {2 * $pair + 1}]] getBBox]
  set region [odb::dbRegion_create [block] lanes$pair]
  odb::dbBox_create $region [$west_box xMin] [$core_box yMin] [$east_box xMax] [$core_box yMax]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region lanes$pair]
  set members 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && [dict get $owner [$inst getName]] eq $pair} {
      $group addInst $inst
      incr members
    }
  }
  puts "region lanes$pair: $members cells of lanes [expr {2 * $pair}] and [expr {2 * $pair + 1}]"
}

# Cut rows around the SRAMs and add taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the supply grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Space the M5 straps at 3.6 um, so that no cell sits more than a few microns
# along the thin M1 and M2 rails from a strap; M5 has spare tracks
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3
# Space the M6 straps at 10.8 um, wider than on M5, since M6 is the only horizontal
# layer over the SRAMs and the buses between the lane pairs and the fixup cross
# the transition tables on it
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAMs' M4 supply pins from the M5 straps above them
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

# Cross each class map with M5 straps of its own, three of each net
# A class map is 5.5 um wide and gets one core strap of each net at most, so
# its current otherwise runs along the thin M4 pins from one edge.
define_pdn_grid -name class -macro -cells fakeram7_64x21 -voltage_domains CORE -halo $macro_halo
# Keep them as narrow as the core straps
# Over a 0.216-um strap the M4-M5 via fills the 0.096-um height of the class
# map's M4 pins, and the top, where the class map has no layout, then reads
# each via's M4 as a shape four minimum widths high (M4.W.3). Over 0.12 um the
# via is the kit's one-cut-high array.
add_pdn_stripe -grid class -layer M5 -width 0.12 -spacing 0.192 -pitch 1.8 -offset 0.6
add_pdn_connect -grid class -layers {M4 M5}
add_pdn_connect -grid class -layers {M5 M6}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Put the ports on the east edge
set_routing_layers -signal M2-$top_layer
place_level_pins

report_utilization floorplan
save_stage $::env(OUT) floorplan
