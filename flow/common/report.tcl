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

# Print the clock gates by kind with their fanouts, and the worst gating checks:
# setup at SS and hold at FF at the gates' enables, with the constraints' OCV and uncertainty
proc report_clock_gates {stage} {
  set fanouts [dict create sram {} register {}]
  set enables {}
  foreach gate [clock_gates] {
    set kind [expr {[is_sram_gate $gate] ? "sram" : "register"}]
    dict lappend fanouts $kind [llength [gate_sinks $gate]]
    lappend enables [timer_pin [$gate findITerm ENA]]
  }
  foreach kind {register sram} {
    set counts [lsort -integer [dict get $fanouts $kind]]
    if {[llength $counts] == 0} {
      puts "$stage: 0 $kind clock gates"
      continue
    }
    set median [lindex $counts [expr {[llength $counts] / 2}]]
    puts [format "%s: %d %s clock gates, fanout min %d median %d max %d, %d sinks" $stage [llength $counts] $kind \
      [lindex $counts 0] $median [lindex $counts end] [tcl::mathop::+ {*}$counts]]
  }
  if {[llength $enables] == 0} {
    return
  }
  # Time both checks at the one corner of a stage that loads one
  foreach {corner delay label} {SS max setup FF min hold} {
    if {[sta::find_corner $corner] eq "NULL"} {
      set corner [[lindex [sta::corners] 0] name]
    }
    set path [find_timing_paths -to $enables -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
    if {[llength $path] == 0} {
      puts "$stage: no gating $label check at $corner"
      continue
    }
    set path [lindex $path 0]
    puts [format "%s: worst gating %s slack at %s %.1f ps at %s" $stage $label $corner \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    report_checks -to $enables -path_delay $delay -corner $corner -format full_clock_expanded -digits 1
  }
}

# Print the largest clock slew at the registers and macros, of all and of those behind a gate,
# over the loaded corners
proc report_clock_slew {stage} {
  set gated [dict create]
  foreach gate [clock_gates] {
    foreach iterm [gate_sinks $gate] {
      dict set gated [get_full_name [timer_pin $iterm]] 1
    }
  }
  set worst [dict create all {0.0 none} gated {0.0 none}]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set name [get_full_name $pin]
    foreach kind [expr {[dict exists $gated $name] ? {all gated} : {all}}] {
      if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name]
      }
    }
  }
  foreach {kind label} {all "every clock pin" gated "behind gates"} {
    lassign [dict get $worst $kind] slew name
    puts [format "%s: largest clock slew, %s, %.1f ps at %s" $stage $label $slew $name]
  }
}
