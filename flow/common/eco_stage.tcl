# Timing ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]
source $::env(SETTINGS)
source [file join $flow_dir common route_common.tcl]

load_corners $::env(INPUT)
read_constraints_after_tree
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
file mkdir $::env(OUT)

# Time with the sign-off parasitics where a run left them, else extract
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists [file join $spef_dir SS.spef]] && [file exists [file join $spef_dir FF.spef]]} {
  foreach corner {SS FF} {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
  }
  puts "eco: parasitics from $spef_dir"
} else {
  read_extraction [file join $::env(OUT) routed.spef]
  puts "eco: parasitics extracted"
}

# Count the port budgets on these wires, as sign-off does
read_constraints_after_tree
report_corners routed
report_clock_gates routed

# Count the limits of the scan enable nets too, whose slews the function mode's
# case analysis hides and sign-off checks on the routed wires
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set limit_violations [report_limits routed]
set_case_analysis 0 $test_ports
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]

# Write the routed layout unchanged when nothing misses
if {$setup_wns >= 0 && $hold_wns >= $hold_target_eco && $limit_violations == 0} {
  puts "eco: nothing to repair"
  save_stage $::env(OUT) eco
  write_gds eco
  exit 0
}

# Record every cell's master and place, and every net's pins
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [[block] getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair limits, setup and hold on the routes as they stand
remove_fillers
global_route -start_incremental

# Repair slews with a 10% margin, since a new buffer's wires are estimated
# until they are routed (one left 325 ps against the 320-ps limit without it)
repair_design -slew_margin 10
unset_case_analysis $test_ports
repair_design -slew_margin 10
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $setup_margin_drt

# Repair hold only at the endpoints under the target, each to the target plus
# the ECO margin, and pad no endpoint that meets it
source [file join $root_dir tools hooks eco_hold.tcl]

# Legalize only new and resized cells, holding the rest where they are
set held {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Find the nets whose pins changed or moved, and destroy their wires
set touched [dict create]
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets touched"
global_route -end_incremental

# Route the touched nets; on a pin without an access point, route every signal net again from its guides
set drc_file [file join $::env(OUT) eco_drc.rpt]
file delete $drc_file
if {[catch {detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: $message, routing every signal net again"
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
}

# Fill again and tie the supplies
filler_placement $fill_cells
connect_supplies
check_placement -verbose
file delete $drc_file
drt::check_drc -output_file $drc_file
puts "eco: [count_markers $drc_file] router rule violations"

save_stage $::env(OUT) eco
write_gds eco

read_extraction [file join $::env(OUT) eco.spef]
read_constraints_after_tree
report_corners eco
unset_case_analysis $test_ports
report_limits eco
set_case_analysis 0 $test_ports
report_clock_gates eco
