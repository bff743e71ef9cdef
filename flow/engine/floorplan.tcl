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

# Share the free width between the lane channels and the fixup by their logic
set lane_area 0.0
set other_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *lane* [$inst getName]]} {
    set lane_area [expr {$lane_area + $area}]
  } else {
    set other_area [expr {$other_area + $area}]
  }
}
set trans_width [macro_width [dict get $trans 0]]
set rules_width [macro_width $rules]
set rules_height [macro_height $rules]
set free_width [expr {$core_ux - $core_lx - 4 * $trans_width - $port_channel}]
set ratio [expr {$lane_area / 2.0 / max($other_area, 1.0)}]
set middle [expr {($free_width + 2 * $ratio * $rules_width * $rules_height / $core_height) / (1 + 2 * $ratio)}]
set middle [expr {max($middle, $rules_width + 4 * $macro_halo + 4.0)}]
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

# Keep each lane pair's named cells between its two tables, since the ports and the fixup would pull them east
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
    if {[[$inst getMaster] isBlock] || ![regexp {lane\\?\[?(\d+)} [$inst getName] -> lane]} {
      continue
    }
    if {$lane / 2 == $pair} {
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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAMs' M4 supply pins from the M5 straps above them
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Put the ports on the east edge
set_routing_layers -signal M2-$top_layer
place_level_pins

report_utilization floorplan
save_stage $::env(OUT) floorplan
