# Placed level against its floorplan and scan settings

set flow_dir [file normalize [file dirname [info script]]]
source $::env(KIT_TCL)
source [file join $flow_dir common macros.tcl]
source [file join $flow_dir common scan.tcl]
source $::env(SETTINGS)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [$master getName]]
}

# Check utilization: cells, taps and macros over the core, as sign-off counts it
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]

# Hold a routed layout to the routed band, and a placed one to the placed band
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists target_utilization]} {
  if {$routed} {
    set stage routed
    lassign $utilization_band_routed low high
  } else {
    set stage placed
    lassign $utilization_band_placed low high
  }
  puts [format "utilization %.1f%% of the %s layout (target %.1f%%, allowed %.1f to %.1f%%)" \
    $utilization $stage $target_utilization $low $high]
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% lies outside %.1f to %.1f%%" $utilization $low $high]
  }
} else {
  puts [format "utilization %.1f%% (no target at this level)" $utilization]
}

# Check each macro's orientation against its rule
set macros {}
foreach {master_name word orientations} $macro_rules {
  foreach inst [macros_of $master_name] {
    lappend macros $inst
    if {$word eq ""} {
      set expected $orientations
    } else {
      set index [index_after $word [$inst getName]]
      set expected [dict get $orientations $index]
    }
    set orient [$inst getOrient]
    puts "macro [$inst getName] $master_name $orient"
    if {$orient ne $expected} {
      fail "[$inst getName] is $orient, expected $expected"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $macros $inst] < 0} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no orientation rule"
  }
}

# Check that no macro or cell lies in another macro's halo
set halo [dbu $macro_halo]
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list $inst [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set in_halo 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach item $halos {
    lassign $item owner xl yl xu yu
    if {$owner eq $inst} {
      continue
    }
    if {[$box xMin] < $xu && [$box xMax] > $xl && [$box yMin] < $yu && [$box yMax] > $yl} {
      if {[[$inst getMaster] isBlock]} {
        fail "[$inst getName] overlaps the halo of [$owner getName]"
      } else {
        incr in_halo
      }
    }
  }
}
if {$in_halo > 0} {
  fail "$in_halo cells lie in macro halos"
}

# Measure the channel between the two partitions of each side, which the
# requirements hold to at most the level's channel width
if {[info exists partition_channel]} {
  set die [$block getDieArea]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxe_engine"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions found, expected 4"
  }
  foreach side {west east} {
    set stack {}
    foreach inst $partitions {
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set west [expr {$centre < ([$die xMin] + [$die xMax]) / 2}]
      if {($side eq "west") == $west} {
        lappend stack [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
    if {[llength $stack] != 2} {
      fail "[llength $stack] partitions on the $side side, expected 2"
      continue
    }
    lassign [lsort -integer -index 0 $stack] lower upper
    set width [microns [expr {[lindex $upper 0] - [lindex $lower 1]}]]
    set overlap [expr {min([lindex $lower 3], [lindex $upper 3]) - max([lindex $lower 2], [lindex $upper 2])}]
    puts [format "channel %s: %.2f um between the partitions (at most %.2f um)" $side $width $partition_channel]
    if {$overlap <= 0} {
      fail "the $side partitions do not face each other across a channel"
    } elseif {$width <= 0 || $width > $partition_channel + 1e-6} {
      fail [format "the %s channel is %.2f um wide, outside 0 to %.2f um" $side $width $partition_channel]
    }
  }
}

# Check each pin's side and every layer against the level's top layers
set die [$block getDieArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {$supply ? $top_supply_level : $top_level}]
      if {[$layer getRoutingLevel] > $limit} {
        fail "pin [$bterm getName] is on [$layer getName], above [expr {$supply ? $top_supply_layer : $top_layer}]"
      }
      if {$supply} {
        continue
      }
      incr pins
      set side ""
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      }
      set expected [pin_side [$bterm getName]]
      if {$side ne $expected} {
        fail "pin [$bterm getName] is on the [expr {$side eq "" ? "inside" : $side}] edge, expected $expected"
      }
    }
  }
}
puts "checked $pins signal pins"
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $top_supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        fail "net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# Return the pins and ports that a net reaches through buffers and inverters
proc sinks_of {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_of [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Return the port that drives a net through buffers and inverters
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [is_buffer [$inst getMaster]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Walk one chain from its input port to its output port. Return the level's
# flops on it, the flops inside partitions and the clocks in the order met.
proc walk_chain {block chain visited_name partitions} {
  upvar $visited_name visited
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    fail "chain $chain: no port scan_in\[$chain\]"
    return {0 0 {}}
  }
  set net [$start getNet]
  set length 0
  set inside 0
  set clocks {}
  while {1} {
    set scan_pins {}
    set ports {}
    foreach sink [sinks_of $net] {
      if {[string match *dbBTerm* $sink]} {
        lappend ports [$sink getName]
      } elseif {[regexp {^(SI|scan_in\[\d+\])$} [[$sink getMTerm] getName]]} {
        lappend scan_pins $sink
      }
    }
    if {[llength $scan_pins] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        fail "chain $chain ends after $length flops at net [$net getName] without reaching scan_out\[$chain\]"
      }
      return [list $length $inside $clocks]
    }
    if {[llength $scan_pins] > 1} {
      fail "chain $chain forks after $length flops"
      return [list $length $inside $clocks]
    }
    set iterm [lindex $scan_pins 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # Count the partition's own chain from its layout and go on from its matching output
      set pin [[$iterm getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> bit
      set master [[$inst getMaster] getName]
      if {[dict exists $partitions $master $bit]} {
        lassign [dict get $partitions $master $bit] inner clock_pin
        incr inside $inner
        set clock [clock_root [$inst findITerm $clock_pin]]
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
      } else {
        fail "chain $chain: the flops of $master chain $bit cannot be counted without its layout"
      }
      puts "chain $chain passes through [$inst getName] $pin"
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      continue
    }
    if {[info exists visited($inst)]} {
      fail "chain $chain meets [$inst getName] again"
      return [list $length $inside $clocks]
    }
    set visited($inst) $chain
    incr length
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$inst getName], whose output is open"
      return [list $length $inside $clocks]
    }
  }
}

# Walk each hardened partition's chains in its own layout, read into a database of its own
set partitions [dict create]
set block_defs [expr {[info exists ::env(BLOCK_DEFS)] ? $::env(BLOCK_DEFS) : ""}]
foreach def $block_defs {
  set partition_db [odb::dbDatabase_create]
  odb::read_lef $partition_db $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    odb::read_lef $partition_db $lef
  }
  set partition_block [[odb::read_def [$partition_db getTech] $def] getBlock]
  set master [$partition_block getName]
  array unset partition_visited
  array set partition_visited {}
  foreach bterm [$partition_block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    lassign [walk_chain $partition_block $bit partition_visited {}] inner - clocks
    if {[llength $clocks] != 1} {
      fail "$master chain $bit runs on clocks {$clocks}"
    }
    dict set partitions $master $bit [list $inner [lindex $clocks 0]]
    puts "$master chain $bit: $inner flops on [lindex $clocks 0] in $def"
  }
}

# Check the chains, their clocks and their balance within each clock
set all_chains $scan_chains
if {[info exists partition_chains]} {
  set all_chains [concat $partition_chains $scan_chains]
}
array set visited {}
set by_clock [dict create]
foreach chain $all_chains {
  lassign [walk_chain $block $chain visited $partitions] length inside clocks
  set total [expr {$length + $inside}]
  puts "chain $chain: $length flops of this level, $inside inside partitions, $total on [join $clocks { and }]"
  if {$chain in $scan_chains && $length == 0} {
    fail "chain $chain holds no flop"
  }
  if {[llength $clocks] > 1} {
    fail "chain $chain crosses from [join $clocks { to }] without a lockup latch"
  }
  dict lappend by_clock [lindex $clocks 0] [list $chain $total]
}
dict for {clock chains} $by_clock {
  set sum 0
  foreach item $chains {
    incr sum [lindex $item 1]
  }
  set mean [expr {double($sum) / [llength $chains]}]
  set low [expr {$mean * (1.0 - $chain_tolerance / 100.0)}]
  set high [expr {$mean * (1.0 + $chain_tolerance / 100.0)}]
  puts [format "clock %s: %d chains, mean %.1f flops, allowed %.1f to %.1f" $clock [llength $chains] $mean $low $high]
  foreach item $chains {
    lassign $item chain total
    if {$total < $low || $total > $high} {
      fail [format "chain %d holds %d flops, outside %.1f to %.1f on %s" $chain $total $low $high $clock]
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  if {![is_scan_flop $master]} {
    if {![is_synchronizer $inst]} {
      fail "[$inst getName] is a plain flop ([$master getName]) outside the synchronizers"
    }
    continue
  }
  incr scan_flops
  if {![info exists visited($inst)]} {
    fail "scan flop [$inst getName] is on no chain"
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
    fail "scan flop [$inst getName] takes SE from elsewhere than scan_en"
  }
}
puts "checked $scan_flops scan flops on [llength $all_chains] chains"

if {$failures > 0} {
  puts "CHECK FAILED: $failures failures in $::env(DEF)"
  exit 1
}
puts "CHECK PASSED: $::env(DEF)"
exit 0
