# Stage reports

# Print utilization as sign-off counts it: cells, taps and macros over the core
proc report_utilization {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "%s: core %.1f by %.1f um, macros %.0f um2, %d cells %.0f um2, utilization %.1f%%" \
    $stage [microns [$core dx]] [microns [$core dy]] $macro_area $cells $cell_area $utilization]
  return $utilization
}

# Print the share of cells in the fastest threshold voltage
proc report_vt_share {stage} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
    incr total
  }
  foreach {vt label} {L LVT SL SLVT R RVT} {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    puts [format "%s: %s %d of %d cells (%.1f%%)" $stage $label $count $total [expr {100.0 * $count / max($total, 1)}]]
  }
}

# Print worst and total setup slack per clock
proc report_setup {stage} {
  puts "$stage: setup at corner $::corner"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
    if {[llength $path] > 0} {
      puts [format "%s: worst setup slack on %s %.1f" $stage $name [get_property [lindex $path 0] slack]]
    }
  }
}
