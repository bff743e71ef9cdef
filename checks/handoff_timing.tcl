# Slack of a hand-off netlist under its hand-off SDC

foreach name {KIT_TCL CORNER TOP NETLIST SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set libs [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : ""}]
foreach path [concat $::env(KIT_TCL) $::env(NETLIST) $::env(SPEF) $::env(SDC) $libs] {
  if {![file exists $path]} {
    puts "FAIL: missing input $path"
    exit 1
  }
}
set corner $::env(CORNER)
source $::env(KIT_TCL)
source [file join [file dirname [info script]] link_netlist.tcl]

# Link with the corner's cells, the SRAMs and the partitions' views
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
set kit_names [lmap library [get_libs *] {get_name $library}]
foreach lib $libs {
  read_liberty $lib
}
set block_cells {}
foreach library [get_libs *] {
  if {[get_name $library] ni $kit_names} {
    foreach cell [get_lib_cells [get_name $library]/*] {
      lappend block_cells [get_name $cell]
    }
  }
}
link_netlist $::env(NETLIST) $::env(TOP)

# Read the SDC alone, and stop at any line that it cannot apply
# OpenSTA only warns about a name that matches nothing, which would leave a
# budget without its reference register.
set sdc_warnings 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {number message} {
  incr ::sdc_warnings
  ::sta::sta_warn_counted $number $message
}
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "FAIL: $::env(SDC): $message"
  exit 1
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
if {$sdc_warnings > 0} {
  puts "FAIL: $::env(SDC): $sdc_warnings warnings"
  exit 1
}
read_spef $::env(SPEF)

# Find the nets that meet a partition pin, whose delays hang on the partition's view
set block_nets {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $block_cells} {
    foreach pin [get_pins -of_objects $cell] {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set block_nets $net 1
      }
    }
  }
}
puts "corner $corner: [dict size $block_nets] nets meet a partition pin"

proc meets_block {path} {
  foreach pin [$path pins] {
    set net [$pin net]
    if {$net ne "NULL" && [dict exists $::block_nets $net]} {
      return 1
    }
  }
  return 0
}

# Write the worst slack of each side, then each endpoint's worst path and
# whether it meets a partition
set handle [open $::env(OUT) w]
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  puts $handle [format "worst\t%s\t%.6f" $side [expr {$worst * 1e9}]]
  puts "corner $corner: worst $side slack [format %.1f [expr {$worst * 1e12}]] ps"
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set start [get_property $end startpoint]
    puts $handle [format "slack\t%s\t%s\t%d\t%.6f\t%s\t%s\t%d" $side [$end check_role] [[$end pin] is_top_level_port] \
      [expr {[$end slack] * 1e9}] [get_full_name [$end pin]] [get_full_name $start] [meets_block [$end path]]]
  }
}
close $handle
puts "wrote $::env(OUT)"
exit 0
