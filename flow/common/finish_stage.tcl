# Fill, final database and GDS

source [file join [file dirname [info script]] setup.tcl]
source $::env(SETTINGS)
source [file join $flow_dir common route_common.tcl]

load_corners $::env(INPUT)
read_constraints_after_tree

# Fill the rows and tie every supply pin, fill included
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Count the rule violations with the fill in place
file mkdir $::env(OUT)
set drc_file [file join $::env(OUT) final_drc.rpt]
file delete $drc_file
drt::check_drc -output_file $drc_file
puts "final: [count_markers $drc_file] router rule violations"
report_utilization final
report_vt_share final

# Write the database and DEF before extraction, which drops the router's patches
save_stage $::env(OUT) final

# Stream the GDS from the DEF
write_gds final

# Time the extracted layout at both corners
read_extraction [file join $::env(OUT) final.spef]
read_constraints_after_tree
report_corners final
report_clock_skew -digits 1
report_clock_skew -hold -corner FF -digits 1
report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded -digits 1
report_limits final
report_clock_gates final
report_clock_slew final
