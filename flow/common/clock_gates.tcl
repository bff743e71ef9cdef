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
  set name [string map {\[ \\[ \] \\]} [[$iterm getInst] getName]]
  return [get_pins $name/[[$iterm getMTerm] getName]]
}
