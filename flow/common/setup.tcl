# Common stage set-up

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root_dir [file normalize [file join $flow_dir ..]]

source $::env(KIT_TCL)
source [file join $flow_dir cells.tcl]
source [file join $flow_dir margins.tcl]
source [file join $flow_dir common macros.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common report.tcl]
source [file join $flow_dir common clock_gates.tcl]

# Pin the thread count, since other runs share the machine
set_thread_count $::env(PNR_THREADS)

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Read the technology and cells for a new database
proc read_views {{extra_lefs {}}} {
  read_lef $::kit_tech_lef
  foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs $extra_lefs] {
    read_lef $lef
  }
  read_timing_views
}

# Read the corner's Liberty and any hardened blocks' views
proc read_timing_views {} {
  foreach lib $::kit_libs($::corner) {
    read_liberty $lib
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty $lib
    }
  }
}

# Load a saved stage with its constraints and wire model
proc load_stage {odb} {
  read_timing_views
  read_db $odb
  read_constraints
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source [file join $::flow_dir layer_rc.tcl]
  source [file join $::root_dir tools hooks route_estimate.tcl]
  set_dont_use $::dont_use_cells
}

# Write a stage's database and its DEF copy
proc save_stage {folder name} {
  file mkdir $folder
  write_db [file join $folder $name.odb]
  write_def [file join $folder $name.def]
  puts "wrote [file join $folder $name].odb and .def"
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

# Join every supply pin to its net, after any step that adds or swaps cells
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
