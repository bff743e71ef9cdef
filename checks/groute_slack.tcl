# Setup slack at global route, by endpoint

foreach name {KIT_TCL GROUTE_DB SDC_FILE SETTINGS OUT ENDPOINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name {KIT_TCL GROUTE_DB SDC_FILE SETTINGS} {
  if {![file exists $::env($name)]} {
    puts "FAIL: missing input $::env($name) ($name)"
    exit 1
  }
}
if {![info exists ::env(PNR_THREADS)]} {
  set ::env(PNR_THREADS) 4
}

# Load the stage, read its constraints and estimate its wires with the stage's own procedures
source [file join [file dirname [info script]] .. flow common setup.tcl]
source $::env(SETTINGS)
source [file join $flow_dir common route_common.tcl]
file mkdir $::env(OUT)
if {[catch {
  load_corners $::env(GROUTE_DB)
  estimate_and_budget -global_routing
} message]} {
  puts "FAIL: $message"
  exit 1
}
report_corners groute_check

# Write the worst path to each endpoint at the slow corner
set paths [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set handle [open $::env(ENDPOINTS) w]
foreach path $paths {
  puts $handle "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $handle
puts "wrote [llength $paths] endpoints to $::env(ENDPOINTS)"
exit 0
