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
    lassign [centre [$inst getBBox]] x y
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

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_point {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [centre [[lindex [$bterm getBPins] 0] getBBox]]
}

# Read a level's chain table: chain, flops and clock port on each line
proc read_chain_table {path} {
  if {![file exists $path]} {
    error "no chain table $path"
  }
  set table [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3} {
      lassign $line chain flops clock
      dict set table $chain [list $flops $clock]
    }
  }
  close $handle
  return $table
}

proc write_chain_table {table path} {
  set handle [open $path w]
  dict for {chain entry} $table {
    puts $handle "$chain [join $entry { }]"
  }
  close $handle
  puts "scan: wrote $path"
}

# Return the partition pin, its chain length and its clock for each chain that passes through a partition
proc partition_scan_chains {chains table_path} {
  set table [read_chain_table $table_path]
  set block [ord::get_db_block]
  set through [dict create]
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] != 1} {
      error "scan_in\[$chain\] reaches [llength $pins] partition pins, expected one"
    }
    set pin [lindex $pins 0]
    if {![regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> inner] || ![dict exists $table $inner]} {
      error "scan_in\[$chain\] reaches [[$pin getMTerm] getName], which has no entry in $table_path"
    }
    lassign [dict get $table $inner] length clock_pin
    set clock [clock_root [[$pin getInst] findITerm $clock_pin]]
    dict set through $chain [list $pin $length $clock]
  }
  return $through
}

# Give each chain of one clock its count of own flops, so that the chains
# come out as equal as the fixed partition lengths allow
proc fill_chains {own_flops fixed} {
  set pool [lsort -integer -index 1 -decreasing $fixed]
  while {1} {
    set sum $own_flops
    foreach item $pool {
      incr sum [lindex $item 1]
    }
    set mean [expr {double($sum) / [llength $pool]}]
    if {[llength $pool] > 1 && [lindex $pool 0 1] > $mean} {
      set pool [lrange $pool 1 end]
      continue
    }
    break
  }
  set counts [dict create]
  foreach item $fixed {
    dict set counts [lindex $item 0] 0
  }
  set base [expr {$sum / [llength $pool]}]
  set extra [expr {$sum % [llength $pool]}]
  foreach item [lsort -integer -index 1 $pool] {
    lassign $item chain length
    set target [expr {$base + ($extra > 0 ? 1 : 0)}]
    incr extra -1
    dict set counts $chain [expr {$target - $length}]
  }
  return $counts
}

# Stitch the scan flops into chains by location, one clock to a chain. A
# chain that passes through a partition takes its share of the level's flops
# in front of the partition's own chain.
proc stitch_chains {chains {through {}}} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
      continue
    }
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
  }

  # Count each clock's flops with those inside the partitions
  set totals [dict create]
  set fixed [dict create]
  dict for {clock flops} $by_clock {
    dict set totals $clock [llength $flops]
    dict set fixed $clock {}
  }
  dict for {chain entry} $through {
    lassign $entry pin length clock
    if {![dict exists $totals $clock]} {
      dict set totals $clock 0
      dict set fixed $clock {}
    }
    dict incr totals $clock $length
    dict lappend fixed $clock [list $chain $length]
  }
  set total 0
  dict for {clock count} $totals {
    incr total $count
  }
  set all_chains [expr {[llength $chains] + [dict size $through]}]

  # Give each clock chains in proportion to its flops, at least one of the
  # level's own for a clock with flops here
  set counted {}
  dict for {clock count} $totals {
    lappend counted [list $count $clock]
  }
  set left [llength $chains]
  set remaining [dict size $by_clock]
  set own_chains [dict create]
  foreach item [lsort -index 0 -integer $counted] {
    lassign $item count clock
    set share [expr {round(double($count) / $total * $all_chains) - [llength [dict get $fixed $clock]]}]
    if {![dict exists $by_clock $clock]} {
      set share 0
    } else {
      incr remaining -1
      set share [expr {$remaining == 0 ? $left : max(1, min($left - $remaining, $share))}]
    }
    dict set own_chains $clock [lrange $chains 0 [expr {$share - 1}]]
    set chains [lrange $chains $share end]
    set left [expr {$left - $share}]
  }

  # Cut each clock's flops into bands by height, one to a chain in the order
  # of the chains' ends, and stitch each band along a serpentine
  set row_height [[find_site asap7sc7p5t] getHeight]
  set lengths [dict create]
  foreach item [lsort -index 0 -integer $counted] {
    set clock [lindex $item 1]
    set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
    set members [dict get $fixed $clock]
    set ends {}
    foreach chain [dict get $own_chains $clock] {
      lappend members [list $chain 0]
      lappend ends [list $chain [port_point "scan_out\[$chain\]"]]
    }
    dict for {chain entry} $through {
      if {[lindex $entry 2] eq $clock} {
        lappend ends [list $chain [centre [[lindex $entry 0] getBBox]]]
      }
    }
    set counts [fill_chains [llength $flops] $members]
    set flops [lsort -command compare_y $flops]
    set first 0
    foreach item [lsort -command compare_points $ends] {
      lassign $item chain end_point
      set count [dict get $counts $chain]
      set band [lrange $flops $first [expr {$first + $count - 1}]]
      incr first $count
      set band [group_by_clock_gate [serpentine $band [expr {8 * $row_height}]]]
      set band [orient_band $band [port_point "scan_in\[$chain\]"] $end_point]
      if {[dict exists $through $chain]} {
        lassign [dict get $through $chain] pin length
        stitch_one $chain $band $pin
        puts "scan: chain $chain on $clock with [llength $band] flops in front of [[$pin getInst] getName] [[$pin getMTerm] getName] ($length flops)"
        dict set lengths $chain [list [expr {[llength $band] + $length}] $clock]
      } else {
        stitch_one $chain $band
        puts "scan: chain $chain on $clock with [llength $band] flops"
        dict set lengths $chain [list [llength $band] $clock]
      }
    }
  }
  return [dict create {*}[lsort -integer -stride 2 -index 0 $lengths]]
}

# Keep the flops behind each clock gate together along a band: the chain
# takes a gate's whole group where it meets the group's first flop, and the
# ungated flops in their own order, since a scan link between two gates'
# branches needs hold cells for the skew between them
proc group_by_clock_gate {band} {
  set keys {}
  set groups [dict create]
  foreach inst $band {
    set key {}
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell} {
        set key [[$iterm getInst] getName]
      }
    }
    lappend keys $key
    dict lappend groups $key $inst
  }
  set ordered {}
  foreach inst $band key $keys {
    if {$key eq ""} {
      lappend ordered $inst
    } elseif {[dict exists $groups $key]} {
      lappend ordered {*}[dict get $groups $key]
      dict unset groups $key
    }
  }
  return $ordered
}

# Run a band from the end nearer its chain's start, if that shortens the wires to both ends
proc orient_band {band start_point end_point} {
  if {[llength $band] < 2} {
    return $band
  }
  set first [centre [[lindex $band 0] getBBox]]
  set last [centre [[lindex $band end] getBBox]]
  set forward [expr {[distance $start_point $first] + [distance $last $end_point]}]
  set backward [expr {[distance $start_point $last] + [distance $first $end_point]}]
  return [expr {$backward < $forward ? [lreverse $band] : $band}]
}

proc compare_y {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

# Order chain ends by height, then from west to east
proc compare_points {a b} {
  lassign [lindex $a 1] ax ay
  lassign [lindex $b 1] bx by
  return [expr {$ay != $by ? $ay - $by : $ax - $bx}]
}

# Wire one chain from scan_in[n] through the flops to scan_out[n], or to a partition's scan input
proc stitch_one {chain flops {partition_pin ""}} {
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
  if {$partition_pin eq ""} {
    drive_port $out_bterm $previous "scan_out_${chain}_buffer"
  } elseif {$previous ne $in_net} {
    $partition_pin disconnect
    $partition_pin connect $previous
  }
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
