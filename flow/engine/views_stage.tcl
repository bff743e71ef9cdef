# Engine partition views from the routed layout

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir engine settings.tcl]
source [file join $flow_dir common route_common.tcl]

read_timing_views
read_db $::env(INPUT)
file mkdir $::env(OUT)

# Block every layer that the partition uses, so that the top routes over it on M7 alone
if {$::env(VIEW) eq "lef"} {

  # Write each supply strap as pins one top M7 pitch long
  # The top's drop analysis draws a block's current at the middle of each of
  # its pin shapes. Whole straps put all of the partition's current at its
  # centre line, while the top's M7 straps feed it along every strap.
  set block [ord::get_db_block]
  set piece [dbu $supply_pin_piece]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set pieces 0
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      if {$x_max - $x_min >= $y_max - $y_min} {
        for {set x $x_min} {$x < $x_max} {incr x $piece} {
          odb::dbBox_create $bpin $layer $x $y_min [expr {min($x + $piece, $x_max)}] $y_max
          incr pieces
        }
      } else {
        for {set y $y_min} {$y < $y_max} {incr y $piece} {
          odb::dbBox_create $bpin $layer $x_min $y $x_max [expr {min($y + $piece, $y_max)}]
          incr pieces
        }
      }
    }
    puts "supply pins: $net_name in $pieces pieces from [llength $boxes] straps"
  }

  write_abstract_lef -bloat_occupied_layers [file join $::env(OUT) $level.lef]
  puts "wrote [file join $::env(OUT) $level.lef]"
  exit 0
}

# Copy the constraints without set_driving_cell, which would count into every arc of the view
set plain_sdc [file join $::env(OUT) $level.$corner.nodrive.sdc]
set input [open $::env(SDC_FILE)]
set output [open $plain_sdc w]
set command ""
foreach line [split [read $input] \n] {
  append command $line \n
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\M} $command]} {
    puts -nonewline $output $command
  }
  set command ""
}
close $input
close $output

# Time this corner alone on the sign-off parasitics, with the tree built
# The router's own extraction gives the nets a median 12% more capacitance
# than sign-off's, which moved the top's slack at partition pins by up to
# 43.8 ps. The hook times the inputs of a gate one by one, as sign-off does.
set ::clock_tree_built 1
read_sdc $plain_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source [file join $root_dir tools hooks model_timing.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${level}_$corner -cell_name $level [file join $::env(OUT) ${level}_$corner.lib]
puts "wrote [file join $::env(OUT) ${level}_$corner.lib]"
