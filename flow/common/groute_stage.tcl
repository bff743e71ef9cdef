# Global route with setup repair

source [file join [file dirname [info script]] setup.tcl]
source $::env(SETTINGS)
source [file join $flow_dir common route_common.tcl]

load_corners $::env(INPUT)
read_constraints_after_tree
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
file mkdir $::env(OUT)
set congestion_file [file join $::env(OUT) congestion.rpt]

# Route, write the congestion report and map it on 5 um tiles, the worst overflow in each
# The router writes no report when nothing overflows, and stops a report at 20000 edges.
proc route_and_map {congestion_file} {
  file delete $congestion_file

  # Clear an earlier route's congestion markers
  # The router keeps them in the database and writes them into the report of
  # a later route that overflows nowhere, which then reads as overflow.
  set markers [[block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_report_file $congestion_file -allow_congestion -verbose
  if {![grt::have_routes]} {
    error "global route left no routes"
  }
  set tile 5.0
  set die [[block] getDieArea]
  set columns [expr {int(ceil([microns [$die dx]] / $tile))}]
  set rows [expr {int(ceil([microns [$die dy]] / $tile))}]
  set overflow_edges 0
  set ::worst_overflow 0
  set worst [dict create]
  if {[file exists $congestion_file]} {
    set report [open $congestion_file]
    while {[gets $report line] >= 0} {
      if {[regexp {congestion:(\d+)} $line -> overflow]} {
        incr overflow_edges
        set ::worst_overflow [expr {max($::worst_overflow, $overflow)}]
      } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
        set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
        if {![dict exists $worst $key] || [dict get $worst $key] < $overflow} {
          dict set worst $key $overflow
        }
      }
    }
    close $report
  }
  set map_file [file join [file dirname $congestion_file] congestion.map]
  set map [open $map_file w]
  puts $map "gcell edges over capacity by 5 um tile, north up: . none, 1 to 9 tracks over, # ten or more"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set text ""
    for {set column 0} {$column < $columns} {incr column} {
      if {![dict exists $worst $column,$row]} {
        append text .
      } else {
        set overflow [dict get $worst $column,$row]
        append text [expr {$overflow >= 10 ? "#" : $overflow}]
      }
    }
    puts $map $text
  }
  close $map
  puts "groute: $overflow_edges gcell edges over capacity, map in $map_file"
  return $overflow_edges
}

# Leave room for the detailed router
set_route_adjustments

# Route, and stop before any repair where the routes overflow far, since repair only adds to them
set overflow_edges [route_and_map $congestion_file]
estimate_and_budget -global_routing
report_corners global_route
if {$overflow_edges > 1000} {
  report_limits global_route
  report_utilization global_route
  save_stage $::env(OUT) groute_rejected
  puts "groute: REJECTED for detailed routing: $overflow_edges gcell edges over capacity"
  exit 1
}

# Repair limits and setup with this stage's margin, then hold, on the routes as they stand
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_grt
repair_hold

# Repair the scan enable nets last, whose slews the case analysis of the
# function mode hides, so that the buffers change no timed path
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
detailed_placement
global_route -end_incremental
connect_supplies
check_placement -verbose

# Route again from the start, so that the report shows the guides that detailed routing gets
set overflow_edges [route_and_map $congestion_file]
estimate_and_budget -global_routing
report_corners groute
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded -digits 1
report_limits groute
report_utilization groute
report_vt_share groute
report_clock_gates groute
report_clock_slew groute

# Go on to detailed routing only with setup and hold nearly met, and with no
# overflow beyond the settings' allowance of edges over by one track
set setup_floor -25.0
set hold_floor -5.0
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set allowance [expr {[info exists one_track_edges_allowed] ? $one_track_edges_allowed : 0}]
set causes {}
if {$overflow_edges > $allowance || ($overflow_edges > 0 && $::worst_overflow > 1)} {
  lappend causes "$overflow_edges gcell edges over capacity, up to $::worst_overflow tracks"
} elseif {$overflow_edges > 0} {
  puts "groute: $overflow_edges gcell edges over by one track, within the allowance of $allowance"
}
if {$setup_wns < $setup_floor} {
  lappend causes [format "setup WNS %.1f ps below %.1f" $setup_wns $setup_floor]
}
if {$hold_wns < $hold_floor} {
  lappend causes [format "hold WNS %.1f ps below %.1f" $hold_wns $hold_floor]
}
if {[llength $causes] > 0} {
  save_stage $::env(OUT) groute_rejected
  puts "groute: REJECTED for detailed routing: [join $causes {, }]"
  exit 1
}
save_stage $::env(OUT) groute
