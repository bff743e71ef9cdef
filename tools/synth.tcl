# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
puts "synth: $top into $out"

source $::env(KIT_TCL)
source flow/cells.tcl
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first for the time unit, and the SRAMs last
read_liberty $kit_cell_libs(SS)
read_liberty $kit_macro_libs
read_lef [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs]
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# Keep every register of the RTL under its name and polarity, so that the
# netlist pairs register by register with the RTL
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Read the RTL, with the partition as a black box at the top
set options [list -top $top -ignore_assertions]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Keep the instantiated clock gates, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == $clock_gate_cell" *]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and write
synthesize -removed [file join $out removed.txt]
write_netlist [file join $out synth.v]
report_results > [file join $out results.txt]
report_cell_usage -flat > [file join $out cells.txt]
report_checks -path_count 4 > [file join $out timing.txt]

# Count instances, flops, SRAMs and threshold shares
set counts [dict create cells 0 flops 0 clock_gates 0 srams 0 boxes 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set library_cell [get_property $cell liberty_cell]
  if {$library_cell eq ""} {
    dict incr counts boxes
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[string match fakeram* $master]} {
    dict incr counts srams
    continue
  }
  dict incr counts cells
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
  }
}
set summary [open [file join $out summary.txt] w]
puts $summary "top $top"
puts $summary "parameters {$::env(SYNTH_PARAMETERS)}"
puts $summary [format "area_um2 %.1f" $area]
dict for {name value} $counts {
  puts $summary "$name $value"
}
set cells [expr {max(1, [dict get $counts cells])}]
foreach vt {LVT RVT SLVT} {
  puts $summary [format "%s_share %.3f" $vt [expr {double([dict get $counts $vt]) / $cells}]]
}
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"
close $summary
puts "synth: [dict get $counts cells] cells, [dict get $counts flops] flops, [format %.0f $area] um2"
