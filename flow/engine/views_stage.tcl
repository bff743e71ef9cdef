# Engine partition views from the routed layout

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir engine settings.tcl]
source [file join $flow_dir common route_common.tcl]

read_timing_views
read_db $::env(INPUT)
file mkdir $::env(OUT)

# Block every layer that the partition uses, so that the top routes over it on M7 alone
if {$::env(VIEW) eq "lef"} {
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

# Time this corner alone on the extracted wires, with the tree built
set ::clock_tree_built 1
read_sdc $plain_sdc
set_propagated_clock [all_clocks]
read_extraction [file join $::env(OUT) $level.$corner.spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${level}_$corner -cell_name $level [file join $::env(OUT) ${level}_$corner.lib]
puts "wrote [file join $::env(OUT) ${level}_$corner.lib]"
