# Top floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir top settings.tcl]

read_views $::env(BLOCK_LEFS)
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# The router's own settings for this level, kept in the database
source [file join $root_dir tools hooks top_floorplan.tcl]

# Size the die around the four partitions and the centre column
set site_name asap7sc7p5t
set placement_site [find_site $site_name]
set engines [macros_by_index rxe_engine engine 4]
set engine_width [macro_width [dict get $engines 0]]
set engine_height [macro_height [dict get $engines 0]]
set site_width [microns [$placement_site getWidth]]
set row_height [microns [$placement_site getHeight]]
set sites [expr {int(ceil((2 * $engine_width + $centre_column) / $site_width))}]
# Round the rows down, so that the channel between the stacked partitions stays
# within its width
set rows [expr {int(floor((2 * $engine_height + $partition_channel) / $row_height + 1e-6))}]
initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_space
source $kit_tracks_tcl
align_tracks

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
puts [format "outline: die %.1f by %.1f um, partitions %.1f by %.1f um" \
  [microns [[[block] getDieArea] dx]] [microns [[[block] getDieArea] dy]] $engine_width $engine_height]

# Put the partitions in the corners, port edges towards the centre
place_fixed [dict get $engines 0] $core_lx $core_ly R0
place_fixed [dict get $engines 1] $core_lx [expr {$core_uy - $engine_height}] R0
place_fixed [dict get $engines 2] [expr {$core_ux - $engine_width}] $core_ly MY
place_fixed [dict get $engines 3] [expr {$core_ux - $engine_width}] [expr {$core_uy - $engine_height}] MY

# Put the banks at the column's edges, pins inward, one pair below and one above the middle
# The upper pair stands off the top edge, so that the feed bus of the north
# partitions, whose pins lie at the top of their port edges, crosses the column
# above the banks and not on M6 over them.
set banks [macros_by_index fakeram_256x128 bank 4]
set bank_width [macro_width [dict get $banks 0]]
set bank_height [macro_height [dict get $banks 0]]
set column_lx [expr {$core_lx + $engine_width + $engine_gap}]
set column_ux [expr {$core_ux - $engine_width - $engine_gap - $bank_width}]
set upper_bank_y [expr {$core_uy - $feed_band - $bank_height}]
place_fixed [dict get $banks 0] $column_lx $core_ly MY
place_fixed [dict get $banks 1] $column_lx $upper_bank_y MY
place_fixed [dict get $banks 2] $column_ux $core_ly R0
place_fixed [dict get $banks 3] $column_ux $upper_bank_y R0

# Put the template store between the bank pairs, west of the middle
# Its pins face east, where the east partitions' feed pins and the output bus
# meet at the channel's mouth, so that side gets the wider passage.
set templates [macros_of fakeram7_64x256]
if {[llength $templates] != 1} {
  error "expected one fakeram7_64x256 for the templates"
}
set template [lindex $templates 0]
set middle_x [expr {($core_lx + $core_ux) / 2.0 - $template_shift}]
set middle_y [expr {($core_ly + $bank_height + $upper_bank_y) / 2.0}]
place_fixed $template [expr {$middle_x - [macro_width $template] / 2.0}] \
  [expr {$middle_y - [macro_height $template] / 2.0}] MY

# Keep the placer out of both channels, so that their tracks carry the record
# buses and no cells' own wires. The blockages are soft, so that repair buffers
# on those long wires may still be legalized inside. Each also reaches a few
# microns into the column, where the buses turn at the channel's mouth.
set mouth_depth 5.0
set channel_ly [microns [[[dict get $engines 0] getBBox] yMax]]
set channel_uy [microns [[[dict get $engines 1] getBBox] yMin]]
set channels [list $core_lx [expr {[microns [[[dict get $engines 0] getBBox] xMax]] + $mouth_depth}] \
  [expr {[microns [[[dict get $engines 2] getBBox] xMin]] - $mouth_depth}] $core_ux]
foreach {channel_lx channel_ux} $channels {
  set blockage [odb::dbBlockage_create [block] [dbu $channel_lx] [dbu $channel_ly] [dbu $channel_ux] [dbu $channel_uy]]
  $blockage setSoft
  puts [format "channel: soft placement blockage %.1f to %.1f by %.1f to %.1f um" $channel_lx $channel_ux $channel_ly $channel_uy]
}

# Cut rows around the macros and add taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the grid of the top's own rows
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# Lay the M8 and M9 mesh with a strap of each rail under every bump row and column
# A fifth of the bump pitch puts each rail's bumps, 25 um apart, on straps of
# their own rail, and at the layers' widest strap the mesh holds a fifth of
# each layer for each rail.
set die [[block] getDieArea]
set mesh_pitch [expr {$bump_pitch / 5.0}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set mesh_x [expr {$bump_offset - [microns [$core xMin]]}]
set mesh_y [expr {$bump_offset - [microns [$core yMin]]}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts apart, since the default arrays break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins from the M7 straps, and the SRAMs' M4 pins from M5
# The lower straps stop a halo short of each partition, since a strap ending at
# its port edge leaves the router no room to reach the M6 pins beside it.
define_pdn_grid -name partitions -macro -cells rxe_engine -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Write the bumps as sign-off's power sources, three points on the strap under each pad
file mkdir $::env(OUT)
set sources [open [file join $::env(OUT) power_sources.toml] w]
puts $sources "# GENERATED by the top's floorplan stage (flow/top/floorplan.tcl) from the bump model"
puts $sources "# of flow/top/settings.tcl. Do not edit: 'make power-sources' copies it to signoff/."
puts $sources "\[power\]"
# Only a pad that lies wholly on the die is a bump
set pad_half [expr {$bump_pad / 2.0}]
set bump_x_max [expr {[microns [$die xMax]] - $pad_half}]
set bump_y_max [expr {[microns [$die yMax]] - $pad_half}]
foreach net {VDD VSS} shift {0.0 0.5} {
  set points {}
  for {set x [expr {$bump_offset + $shift * $bump_pitch}]} {$x <= $bump_x_max} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_offset + $shift * $bump_pitch}]} {$y <= $bump_y_max} {set y [expr {$y + $bump_pitch}]} {
      foreach step {-1 0 1} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $bump_pad * 0.4}]]
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "bumps: [expr {[llength $points] / 3}] $net bumps"
}
close $sources

# Put each interface's pins on its side
set_routing_layers -signal M2-$top_layer
place_level_pins

report_utilization floorplan
save_stage $::env(OUT) floorplan
