# Engine partition timing view, one corner a session

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir engine settings.tcl]

read_timing_views
read_db $::env(INPUT)

# Drop the driving cells, which would count into every arc of the view
file mkdir $::env(OUT)
set plain_sdc [file join $::env(OUT) $level.nodrive.sdc]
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
read_sdc $plain_sdc
source [file join $flow_dir layer_rc.tcl]
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level \
  [file join $::env(OUT) ${level}_$corner.lib]
puts "wrote [file join $::env(OUT) ${level}_$corner.lib]"
