# Port slack of a netlist or its timing model

foreach name {KIT_TCL CORNER TOP NETLIST SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set libs [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : ""}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach path [concat $::env(KIT_TCL) $::env(NETLIST) $::env(SDC) $libs $spef] {
  if {![file exists $path]} {
    puts "FAIL: missing input $path"
    exit 1
  }
}
set corner $::env(CORNER)
source $::env(KIT_TCL)
source [file join [file dirname [info script]] link_netlist.tcl]

# Link with the corner's cells, the SRAMs and the given views
foreach lib [concat $kit_libs($corner) $libs] {
  read_liberty $lib
}
link_netlist $::env(NETLIST) $::env(TOP)
if {$spef ne ""} {
  read_spef $spef
}

# Write the load of each input port, wires and pins, before the SDC adds its own
if {[info exists ::env(CAPS)] && $::env(CAPS) ne ""} {
  set rows {}
  foreach port [all_inputs] {
    set net [[[sta::get_port_pin $port] term] net]
    if {$net in {"" NULL}} {
      puts "FAIL: input port [get_full_name $port] is on no net"
      exit 1
    }
    lappend rows [format "%s %.4f" [get_full_name $port] [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]]
  }
  set handle [open $::env(CAPS) w]
  puts $handle [join $rows \n]
  close $handle
  puts "corner $corner: [llength $rows] input capacitances written to $::env(CAPS)"
}

# Read the constraints before the clocks are propagated, so that every port
# budget counts from its clock port. A model holds no registers to take a
# mean clock arrival from, and both sessions must read the budgets alike.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Write the worst setup and hold slack of each port, one row for each pair of clocks
set rows {}
set timed 0
set unclocked {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach {check side} {setup max hold min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst [dict create]
    foreach path $paths {
      set launch [clock_name [get_property $path startpoint_clock]]
      set capture [clock_name [get_property $path endpoint_clock]]
      if {$launch eq "none" || $capture eq "none"} {
        dict set unclocked $name 1
        continue
      }
      set slack [get_property $path slack]
      set key [list $launch $capture]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    dict for {key slack} $worst {
      lappend rows [format "%s %s %s %s %.2f" $check $name {*}$key $slack]
    }
    if {[dict size $worst] > 0} {
      incr timed
    }
  }
}

set handle [open $::env(OUT) w]
puts $handle [join $rows \n]
close $handle
puts "corner $corner: [llength $rows] port slacks of $timed port checks written to $::env(OUT)"
if {[dict size $unclocked] > 0} {
  puts "not against a clock, left out: [join [dict keys $unclocked] {, }]"
}
exit 0
