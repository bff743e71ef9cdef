# Extracted setup slack of the listed endpoints

foreach name {KIT_TCL NETLIST TOP SPEF SDC ENDPOINTS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name {KIT_TCL NETLIST SPEF SDC ENDPOINTS} {
  if {![file exists $::env($name)]} {
    puts "FAIL: missing input $::env($name) ($name)"
    exit 1
  }
}
source $::env(KIT_TCL)

foreach lib [concat $kit_libs(SS) [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation
report_worst_slack -max -digits 1

# Look up each endpoint's worst setup slack
set input [open $::env(ENDPOINTS)]
set output [open $::env(OUT) w]
set missing 0
while {[gets $input line] >= 0} {
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    puts "no pin or port $name"
    incr missing
    continue
  }
  puts $output "$name [get_property $pin slack_max]"
}
close $input
close $output
if {$missing > 0} {
  puts "FAIL: $missing endpoints are missing from $::env(NETLIST)"
  exit 1
}
puts "wrote $::env(OUT)"
exit 0
