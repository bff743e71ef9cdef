# Placement with scan stitching and timing repair

source [file join [file dirname [info script]] setup.tcl]
source $::env(SETTINGS)

load_stage $::env(INPUT)
set_routing_layers -signal M2-$top_layer

# Spread the cells once to settle the pins and the chains
global_placement -skip_io -density $placement_density
place_level_pins

# Stitch the chains, the partitions' own behind the level's flops, and list their lengths
set through {}
if {[info exists partition_chains]} {
  set through [partition_scan_chains $partition_chains $::env(BLOCK_CHAINS)]
}
write_chain_table [stitch_chains $scan_chains $through] [file join $::env(OUT) scan_chains.txt]

# Buffer the ports, then place for timing
buffer_ports
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
report_setup global_placement
release_regions

# Place each clock gate at its sinks, the SRAMs' at their clock pins, and split the large ones
place_clock_gates $clock_gate_fanout

# Repair limits, then setup with the placement margin
repair_design
repair_timing -setup -setup_margin $setup_margin_place
detailed_placement
connect_supplies
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_setup place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_utilization place
report_vt_share place
report_clock_gates place
save_stage $::env(OUT) placed
