# Hold cells by the pins that they delay

read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "hold_cells: FAIL no instances in $::env(DB)"
  exit 1
}

# Name the kind of a pin at the end of a chain
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fakeram* $name]} {
      return sram
    }
    return partition
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    if {$pin eq "SI"} {
      return scan
    }
    return data
  }
  return logic
}

# Follow each hold cell through further hold cells to the pins at the chain's end
set kinds {scan data sram partition logic}
foreach kind $kinds {
  set count($kind) 0
}
set total 0
set mixed 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  incr total
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_inst [$sink getInst]
      if {[string match HB* [[$sink_inst getMaster] getName]]} {
        lappend nets [[$sink_inst findITerm Y] getNet]
      } else {
        lappend found [pin_kind $sink]
      }
    }
  }

  # Count a chain that reaches several kinds by the first in the list
  if {[llength [lsort -unique $found]] > 1} {
    incr mixed
  }
  set chosen logic
  foreach kind $kinds {
    if {[lsearch -exact $found $kind] >= 0} {
      set chosen $kind
      break
    }
  }
  incr count($chosen)
}

puts "hold_cells: $total HB cells in $::env(DB)"
foreach kind $kinds {
  puts [format "hold_cells: %-9s %6d" $kind $count($kind)]
}
puts "hold_cells: $mixed cells on chains that reach more than one kind"
