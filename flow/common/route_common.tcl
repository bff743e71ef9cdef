# Shared steps of the clock-tree and routing stages

source [file join [file dirname [info script]] port_budgets.tcl]

# Load a saved stage with the slow and fast Liberty, each block's view at its own corner, and a mode for each corner
proc load_corners {odb} {
  set libs [dict create]
  foreach corner {SS FF} {
    set corner_libs $::kit_libs($corner)
    if {[info exists ::env(BLOCK_LIBS_$corner)]} {
      set corner_libs [concat $corner_libs $::env(BLOCK_LIBS_$corner)]
    }
    foreach lib $corner_libs {
      read_liberty $lib
    }
    dict set libs $corner $corner_libs
  }
  read_db $odb
  define_corner_scenes $::env(SDC_FILE) $libs
  source [file join $::flow_dir layer_rc.tcl]
  source [file join $::root_dir tools hooks route_estimate.tcl]
  set_dont_use $::dont_use_cells
}

# Read the constraints again behind a built tree, with the port budgets counted from its mean arrival
proc read_constraints_after_tree {} {
  budget_after_tree $::env(SDC_FILE) [file join $::env(OUT) budgets] [file tail $::env(OUT)]
}

# Estimate the global routes, with nets of short reach and clock nets as they will be built
# Gcell centres give nets whose pins lie within 20 um about a third too much
# capacitance, and the guides of nets up to 80 um with several sinks run up
# to twice their routed length, while the placement's Steiner estimate comes
# within a tenth, so those nets take the placement's. Longer nets keep their
# routes' layers, whose resistance differs by a factor of three. Clock nets
# keep their routes' lengths and layers, at the capacitance of the tree's
# wider spacing.
set short_net_reach 20.0
proc estimate_global_routes {} {
  set folder [file join $::env(OUT) estimates]
  file mkdir $folder
  set scene [[lindex [sta::scenes] 0] name]
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]

  # Propagate the clocks, since the estimates leave an ideal clock's nets out
  in_every_corner {set_propagated_clock [all_clocks]}

  # Find the clock nets and the short signal nets
  set clock_nets {}
  set short_nets {}
  set reach [dbu $::short_net_reach]
  foreach net [[block] getNets] {
    set type [$net getSigType]
    if {$type eq "CLOCK"} {
      lappend clock_nets [$net getName]
    } elseif {$type eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] < $reach} {
        lappend short_nets [$net getName]
      }
    }
  }
  if {[llength $clock_nets] == 0 || [llength $short_nets] == 0} {
    error "estimates: [llength $clock_nets] clock nets and [llength $short_nets] short nets found"
  }

  # Estimate the clock nets' routes at the tree's spacing
  dict for {layer values} $::signal_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] \
      -capacitance [expr {[lindex $values 1] * $::clock_capacitance_share}]
  }
  estimate_parasitics -global_routing -spef_file [file join $folder clock.spef]
  dict for {layer values} $::signal_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
  }
  estimate_parasitics -placement -spef_file [file join $folder placement.spef]

  # Estimate every route, then read the two kinds over it
  estimate_parasitics -global_routing
  foreach {kind nets source} [list clock $clock_nets clock short $short_nets placement] {
    set list_file [file join $folder $kind.nets]
    set handle [open $list_file w]
    puts $handle [join $nets \n]
    close $handle
    set spef [file join $folder ${source}_$scene.spef]
    if {![file exists $spef]} {
      set spef [file join $folder $source.spef]
    }
    set subset [file join $folder $kind.subset.spef]
    exec $python [file join $::flow_dir common spef_subset.py] --spef $spef --nets $list_file --out $subset >@ stdout
    read_spef $subset
  }
  puts "estimates: [llength $clock_nets] clock nets at the tree's spacing, [llength $short_nets] nets under $::short_net_reach um from the placement"
}

# Estimate the wires by placement or global route
proc estimate_wires {source} {
  if {$source eq "-global_routing"} {
    estimate_global_routes
  } else {
    estimate_parasitics $source
  }
}

# Estimate the wires, then read the constraints again on them, as sign-off
# reads its constraints after the parasitics
# Estimate once more, since the constraints set the ports' loads.
proc estimate_and_budget {source} {
  estimate_wires $source
  read_constraints_after_tree
  estimate_wires $source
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

# Return the SRAM clock pins, which the tree builder would put on a macro tree of their own
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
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
proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  unset_dont_use $::hold_buffers
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_buffers
  foreach round {1 2} {
    repair_design
    repair_timing -hold -hold_margin $margin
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
