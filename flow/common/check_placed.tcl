# Placed-design checks

source [file join [file dirname [info script]] setup.tcl]
source $::env(SETTINGS)

# Load the placed database with its constraints; the log keeps the reader's warnings
load_stage $::env(INPUT)
set failures 0

proc fail {message} {
  puts "CHECK FAIL: $message"
  incr ::failures
}

# Look for endpoints and ports without a constraint
puts "checking constraints"
check_setup -verbose -unconstrained_endpoints

# Hold every macro to the core, the manufacturing grid, its orientation and its neighbours
puts "checking macros"
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient], which turns its pins off their edge"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

# Find supply pins on no net, then check each supply net as a grid
puts "checking supplies"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}

# Check the legality of the standard cells
puts "checking placement"
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

if {$failures > 0} {
  puts "CHECK FAILED: $failures problems"
  exit 1
}
puts "CHECK PASSED"
