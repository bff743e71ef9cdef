# Layout picture of the ECO'd top with the change's cells marked

source $::env(KIT_TCL)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Mark every cell that the released layout lacks, fill aside
set released [dict create]
set file [open $::env(START_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set released $name 1
  }
}
close $file
set marked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name] && ![string match *FILL* $name]} {
    lappend marked $inst
  }
}
puts "picture: [llength $marked] cells marked"
foreach inst $marked {
  gui::highlight_inst [$inst getName] 0
}

# Draw the whole die, then the box around the marked cells
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
# Name the die's area, which the window has no size to give
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set whole [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
save_image -width 800 -area $whole {*}$options [file normalize $::env(PICTURE)]
set xs {}
set ys {}
foreach inst $marked {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {10 * $units}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $units}] \
  [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $units}] \
  [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $units}] \
  [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $units}]]
save_image -width 800 -area $area {*}$options [file normalize $::env(ZOOM_PICTURE)]
puts "wrote $::env(PICTURE) and $::env(ZOOM_PICTURE), the second over $area um"
exit
