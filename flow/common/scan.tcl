# Scan flop swap and chain stitching

# Return the scan twin of a plain flop master, or an empty string
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    return "SDFHx${size}_ASAP7_75t_$vt"
  }
  return ""
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

# Return the area that the swap adds to one instance of a master
proc scan_growth {master} {
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    return 0.0
  }
  set twin_master [[ord::get_db] findMaster $twin]
  set twin_area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  return [expr {$twin_area - $area}]
}

proc is_synchronizer {inst} {
  foreach pattern $::synchronizer_pattern {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Replace every plain flop outside the synchronizers by its scan twin
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "no net $scan_enable"
  }
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [is_scan_flop $master]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {[is_synchronizer $inst] || $twin eq ""} {
      lappend kept "[$inst getName] ([$master getName])"
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach pin {CLK D QN} {
      if {[dict exists $nets $pin]} {
        [$new findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$new findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $new
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $new setLocation [lindex $location 0] [lindex $location 1]
      $new setPlacementStatus PLACED
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops, kept [llength $kept] plain"
  foreach line $kept {
    puts "scan: kept $line"
  }
  return $swapped
}

# Follow a clock pin back through buffers and gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return "unknown"
}

# Order flops along a serpentine through horizontal strips, from the east end
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int($y / $strip)}]
    set along [expr {$row % 2 == 0 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -index 1 -integer [lsort -index 0 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch the scan flops into chains by location, one clock to a chain
proc stitch_chains {chains} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
      continue
    }
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
  }
  set total 0
  dict for {clock flops} $by_clock {
    incr total [llength $flops]
  }

  # Give each clock chains in proportion to its flops, at least one
  set counted {}
  dict for {clock flops} $by_clock {
    lappend counted [list [llength $flops] $clock]
  }
  set clocks {}
  set shares [dict create]
  set left [llength $chains]
  set remaining [llength $counted]
  foreach item [lsort -index 0 -integer $counted] {
    lassign $item count clock
    incr remaining -1
    set share [expr {round(double($count) / $total * [llength $chains])}]
    set share [expr {$remaining == 0 ? $left : max(1, min($left - $remaining, $share))}]
    dict set shares $clock $share
    lappend clocks $clock
    set left [expr {$left - $share}]
  }

  # Split each clock's flops into bands by height and stitch each band
  set chain_index 0
  set row_height [[find_site asap7sc7p5t] getHeight]
  foreach clock $clocks {
    set flops [lsort -command compare_y [dict get $by_clock $clock]]
    set share [dict get $shares $clock]
    set size [expr {int(ceil(double([llength $flops]) / $share))}]
    for {set band 0} {$band < $share} {incr band} {
      set members [lrange $flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
      set chain [lindex $chains $chain_index]
      stitch_one $chain [serpentine $members [expr {8 * $row_height}]]
      puts "scan: chain $chain on $clock with [llength $members] flops"
      incr chain_index
    }
  }
}

proc compare_y {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

# Wire one chain from scan_in[n] through the flops to scan_out[n]
proc stitch_one {chain flops} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $in_net
  }
  set previous $in_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_port $out_bterm $previous "scan_out_${chain}_buffer"
}

# Drive an output port from a net through a buffer, removing the tie that held it
proc drive_port {bterm net name} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set old_drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
    }
  }
  foreach inst $old_drivers {
    set input_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend input_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $input_nets {
      remove_if_unloaded $input
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Remove an unloaded net with the cells that only drove it, back to the tie
proc remove_if_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_unloaded $input
    }
  }
}
