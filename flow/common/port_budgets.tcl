# Port budgets resolved to numbers on the session's own clock tree

# The router times an output budget that counts from a reference register by
# that register's early latency, with reconvergence credit against the launch,
# while sign-off's timer counts it from the late latency without credit. The
# stages behind the tree therefore read the constraints with each budget
# written as a number: the latency that sign-off's timer reads at the
# register nearest the mean arrival, late for -max and early for -min. A
# number holds at one corner only, so each corner gets a mode of its own, as
# sign-off times one corner a session.

# Return {early late} latencies of a clock at a register clock pin, for the edge that starts at its rising or falling edge
proc budget_pin_latency {pin clock corner edge} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set side [expr {$edge eq "rise" ? "r" : "f"}]
  set found 0
  foreach line [split $text \n] {
    if {[string first "($clock $mark) " $line] == 0
        && [regexp " $side (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      set found 1
    }
  }
  if {!$found} {
    error "port budgets: no $edge arrival of $clock at [get_full_name $pin] at $corner"
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set start [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
  return [list [expr {$early - $start}] [expr {$late - $start}]]
}

# Return the reference register of a clock at a corner, with the mean latency and the register's early and late latency
# As in sign-off's choice, a register's latency lies midway between its
# earliest and latest edge, the falling edge's too, and the reference is the
# register whose rising edge lies nearest the mean of them. Macros and clock
# gates are no sinks of the tree.
proc budget_reference {clock corner} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    lassign [budget_pin_latency $pin $clock $corner rise] early late
    set middle [expr {($early + $late) / 2}]
    lappend latencies [list $pin $middle $early $late]
  }
  if {[llength $latencies] == 0} {
    error "port budgets: $clock reaches no register at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies { lindex $item 1 }]] / [llength $latencies]}]
  set ranked [lmap item $latencies {
    lassign $item pin middle early late
    list [expr {abs($middle - $mean)}] [get_full_name $pin] $early $late
  }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name early late
  return [list $name $mean $early $late]
}

# Write the constraints of one corner with every budget as a number, and return the file's name
# Only the budget forms below are resolved, and any other use of the arrival
# procedures stops the stage.
proc write_budgeted_sdc {source out corner label} {
  set handle [open $source]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {![string match "# *" [lindex $lines 0]]} {
    error "port budgets: $source has no title line"
  }

  set written {}
  set budgets [dict create]
  set resolved 0
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
      lassign [budget_reference $clock $corner] name mean early late
      lappend written [format "%s# %s at %s: mean %.3f ps, reference %s, early %.3f ps, late %.3f ps" \
        $indent $clock $corner $mean $name $early $late]
      puts [format "port budgets: %s at %s from %s, early %.3f ps, late %.3f ps" $clock $corner $name $early $late]
      dict set budgets $variable [list $clock $early $late]
      continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $line \
           -> indent command variable side value targets] && [dict exists $budgets $variable]} {
      lassign [dict get $budgets $variable] clock early late
      set latency [expr {$side eq "max" ? $late : $early}]
      set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
      lappend written [format "%s%s -clock %s -%s \[expr {%s %s %.6f}\] %s" \
        $indent $command $clock $side $value $sign $latency $targets]
      incr resolved
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
      error "port budgets: cannot resolve this line of $source: $line"
    }
    foreach variable [dict keys $budgets] {
      if {[regexp "\\\$$variable\\M" $line]} {
        error "port budgets: cannot resolve this line of $source: $line"
      }
    }
    lappend written $line
  }
  if {$resolved == 0} {
    error "port budgets: no budget in $source counts from a mean clock arrival"
  }

  set title [string trimleft [lindex $lines 0] "# "]
  set handle [open $out w]
  puts $handle "# $title, $corner, budgets resolved at $label"
  puts $handle "# Generated by flow/common/port_budgets.tcl from $source on the"
  puts $handle "# session's own clock tree; edit the source, never this file."
  puts $handle [join $written \n]
  close $handle
  puts "port budgets: $resolved budgets at $corner written to $out"
  return $out
}

# Read the constraints into a mode of each corner, so that each corner keeps budgets of its own
proc read_corner_constraints {sdc_by_corner} {
  dict for {corner sdc} $sdc_by_corner {
    read_sdc -mode $corner $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_scene $corner
      set_propagated_clock [all_clocks]
    }
  }
  set_scene [lindex [dict keys $sdc_by_corner] 0]
}

# Define a scene and mode for each corner from its libraries, with the source constraints read in each
proc define_corner_scenes {sdc libs_by_corner} {
  dict for {corner libs} $libs_by_corner {
    read_sdc -mode $corner $sdc
    define_scene $corner -mode $corner -liberty $libs
  }
  set_scene [lindex [dict keys $libs_by_corner] 0]
}

# Count the port budgets from the built tree at every corner, as numbers in files of the folder
proc budget_after_tree {sdc folder label} {
  set ::clock_tree_built 1
  set corners [lmap scene [sta::scenes] { $scene name }]
  foreach corner $corners {
    set_scene $corner
    set_propagated_clock [all_clocks]
  }
  file mkdir $folder
  set files [dict create]
  foreach corner $corners {
    dict set files $corner [write_budgeted_sdc $sdc [file join $folder budgets_$corner.sdc] $corner $label]
  }
  read_corner_constraints $files
}

# Run a constraint script in the mode of every corner
proc in_every_corner {script} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  foreach corner $scenes {
    set_scene $corner
    uplevel 1 $script
  }
  set_scene [lindex $scenes 0]
}
