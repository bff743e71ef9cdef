# Macro queries and placement

# Return the block instances of one master, sorted by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Return the index that follows a word in a hierarchical name (u_lane2, gen_lane[2].u_lane, u_bank2)
proc index_after {word name} {
  set pattern [string map [list WORD $word] {WORD\\?\[?(\d+)}]
  if {![regexp $pattern $name -> index]} {
    error "no $word index in instance name $name"
  }
  return $index
}

# Return the macros of one master as a dict from index to instance
proc macros_by_index {master_name word count} {
  set result [dict create]
  foreach inst [macros_of $master_name] {
    dict set result [index_after $word [$inst getName]] $inst
  }
  if {[dict size $result] != $count} {
    error "expected $count $master_name macros indexed by $word, found [dict size $result]"
  }
  return $result
}

# Place a macro with its lower-left corner at x y (um), snapped to the site grid and down to a row,
# so that a macro flush with the top of the core stays inside it
proc place_fixed {inst x y orient} {
  set block [ord::get_db_block]
  set site_width [$::placement_site getWidth]
  set row_height [$::placement_site getHeight]
  set core [$block getCoreArea]
  set xl [$core xMin]
  set yl [$core yMin]
  set x_dbu [expr {$xl + round(([dbu $x] - $xl) / double($site_width)) * $site_width}]
  set y_dbu [expr {$yl + int(floor(([dbu $y] - $yl) / double($row_height))) * $row_height}]
  # Let the placer move the macro onto the track grid, so that the router reaches every pin
  place_macro -macro_name [$inst getName] -location [list [microns $x_dbu] [microns $y_dbu]] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x_dbu y_dbu
  puts [format "placed %-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient [microns $x_dbu] [microns $y_dbu]]
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Return the SRAM pin edge (west or east) that an orientation gives
proc pin_edge {orient} {
  switch -- $orient {
    R0 { return west }
    MY { return east }
    default { error "orientation $orient turns the pin edge off the M4 tracks" }
  }
}

# Dissolve the placement regions once the cells have settled in them, so that
# repair, clock-tree and hold buffers may stand beside the cells that they
# serve: those buffers join no group, and a fence would keep them out.
proc release_regions {} {
  set released 0
  foreach group [[block] getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
    incr released
  }
  puts "regions: $released released"
}
