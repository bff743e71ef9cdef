# Detailed route

source [file join [file dirname [info script]] setup.tcl]
source $::env(SETTINGS)
source [file join $flow_dir common route_common.tcl]

load_corners $::env(INPUT)
read_constraints_after_tree
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Route the guides again if the database holds none
if {![grt::have_routes]} {
  set_route_adjustments
  global_route
}

file mkdir $::env(OUT)
set drc_file [file join $::env(OUT) route_drc.rpt]
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
puts "route: [count_markers $drc_file] violations left by the router"

check_placement -verbose
save_stage $::env(OUT) route
