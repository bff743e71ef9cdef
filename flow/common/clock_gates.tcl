# Clock gates

# Return the clock gates of the block, the RTL's and their clones
proc clock_gates {} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      lappend gates $inst
    }
  }
  return $gates
}

# Return the clock pins that a net reaches through the tree's buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Return the sinks behind a gate's output
proc gate_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [clock_sinks $net]
}

# Return 1 for a gate that clocks an SRAM
proc is_sram_gate {gate} {
  foreach iterm [gate_sinks $gate] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Return the timer's pin for a database pin, the instance name escaped
proc timer_pin {iterm} {
  set name [string map {\[ \\[ \] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "the timer finds no pin $name"
  }
  return $pin
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split pins into groups of at most limit by location, halving along the
# longer side of their box, the halves sized for whole groups
proc split_by_location {pins limit} {
  set count [llength $pins]
  if {$count <= $limit} {
    return [list $pins]
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set points {}
  foreach pin $pins {
    lappend points [concat [list $pin] [pin_xy $pin]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set first [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_by_location [lrange $sorted $first end] $limit]]
}

# Move a gate to the mean place of its sinks' pins, for the legalizer to settle
proc place_at_centre {gate pins} {
  set x_sum 0
  set y_sum 0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    incr x_sum $x
    incr y_sum $y
  }
  set box [$gate getBBox]
  set x [expr {$x_sum / [llength $pins] - [$box getDX] / 2}]
  set y [expr {$y_sum / [llength $pins] - [$box getDY] / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Clone every register gate with more sinks than the limit, each clone taking
# one group of sinks by location, and place each gate at the centre of its
# sinks; an SRAM gate goes to the macro's clock pin
proc place_clock_gates {fanout_limit} {
  set clones 0
  set moved 0
  foreach gate [clock_gates] {
    set output [$gate findITerm GCLK]
    set sinks [gate_sinks $gate]
    if {[llength $sinks] == 0} {
      puts "gates: [$gate getName] drives no clock pin"
      continue
    }
    if {[is_sram_gate $gate]} {
      place_at_centre $gate $sinks
      incr moved
      continue
    }
    set groups [split_by_location $sinks $fanout_limit]
    set net [$output getNet]
    place_at_centre $gate [lindex $groups 0]
    incr moved
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name [$gate getName]_clone$index
      set clone [odb::dbInst_create [block] [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create [block] ${name}_gclk]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        $sink disconnect
        $sink connect $clone_net
      }
      place_at_centre $clone $group
      incr clones
    }
    if {$index > 0} {
      puts "gates: [$gate getName] split into [llength $groups] of [llength $sinks] sinks"
    }
  }
  puts "gates: $moved placed at their sinks, $clones clones added (fanout limit $fanout_limit)"
}
