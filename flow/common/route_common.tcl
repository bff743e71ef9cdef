# Shared steps of the clock-tree and routing stages

# Load a saved stage with the slow and fast Liberty, each block's view at its own corner
proc load_corners {odb} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib $::kit_libs($corner) {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::env(BLOCK_LIBS_$corner)]} {
      foreach lib $::env(BLOCK_LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db $odb
  read_constraints
}

# Read the constraints again behind a built tree, so that port budgets count from the mean arrival
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Estimate the wires, then read the constraints again on them, as sign-off
# reads its constraints after the parasitics: read before any wire, the port
# budgets count from a register that is nearest the mean only without wires
# Estimate once more, since the constraints set the ports' loads.
proc estimate_and_budget {args} {
  estimate_parasitics {*}$args
  read_constraints_after_tree
  estimate_parasitics {*}$args
}

# Print worst setup and hold slack at each corner
proc report_corners {stage} {
  foreach corner {SS FF} {
    puts [format "%s: corner %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Print the slew, capacitance and fanout violations, and return their sum
proc report_limits {stage} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts "$stage: $slew slew, $capacitance capacitance and $fanout fanout violations"
  return [expr {$slew + $capacitance + $fanout}]
}

# Set the share of each layer kept back for the detailed router, a quarter unless the settings give route_adjustments
proc set_route_adjustments {} {
  set adjustments [list M2-$::top_layer 0.25]
  if {[info exists ::route_adjustments]} {
    set adjustments $::route_adjustments
  }
  foreach {layers share} $adjustments {
    set_global_routing_layer_adjustment $layers $share
  }
}

# Return the count of markers in a report of the router's checker
proc count_markers {report_file} {
  set report [open $report_file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# Extract the routed wires and time with them, through a SPEF as any timer would read it
proc read_extraction {spef} {
  # Give M8 and M9 the extraction rules' resistance, which the LEF leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $spef
  read_spef $spef
}

# Repair hold with the delay cells freed for this repair alone
# Delay cells that drive long wires break the slew limit, so the slews are repaired after them, and the hold that this takes back with buffers alone.
proc repair_hold {} {
  unset_dont_use $::hold_buffers
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::hold_buffers
  foreach round {1 2} {
    repair_design
    repair_timing -hold -hold_margin $::hold_margin
  }
}

# Stream a stage's GDS from its DEF with the cells' layouts and the blocks' own GDS
proc write_gds {name} {
  set merge [list $::env(PYTHON_EXE) [file join $::root_dir scripts merge_gds.py] \
    --def [file join $::env(OUT) $name.def] --tech $::kit_layer_map --out [file join $::env(OUT) $name.gds] \
    --lef $::kit_tech_lef --allow-empty fakeram*]
  foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs $::env(BLOCK_LEFS)] {
    lappend merge --lef $lef
  }
  foreach gds [concat $::kit_cell_gds $::kit_macro_gds $::env(BLOCK_GDS)] {
    lappend merge --gds $gds
  }
  # Remove the stage's database on a failed merge, so that make runs the stage again
  if {[catch {exec {*}$merge >@ stdout 2>@ stderr} message]} {
    file delete [file join $::env(OUT) $name.odb]
    error "GDS merge failed: $message"
  }
}
