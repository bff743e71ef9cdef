# Setup slack at global route, by endpoint

foreach name {KIT_TCL GROUTE_DB SDC RC_SETTINGS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name {KIT_TCL GROUTE_DB SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL: missing input $::env($name) ($name)"
    exit 1
  }
}
foreach settings $::env(RC_SETTINGS) {
  if {![file exists $settings]} {
    puts "FAIL: missing input $settings (RC_SETTINGS)"
    exit 1
  }
}
source $::env(KIT_TCL)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Load the stage as the flow does, at the slow corner behind a built tree
foreach lib [concat $kit_libs(SS) [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}
read_db $::env(GROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach settings $::env(RC_SETTINGS) {
  source $settings
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Read the constraints again on the estimated wires, as the flow does
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

# Write the worst path to each endpoint
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set handle [open $::env(OUT) w]
foreach path $paths {
  puts $handle "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $handle
puts "wrote [llength $paths] endpoints to $::env(OUT)"
exit 0
