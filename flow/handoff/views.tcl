# Hand-off views of one level

source [file join [file dirname [info script]] .. common setup.tcl]
source $::env(SETTINGS)
file mkdir $::env(OUT) $::env(WORK)

# Write the abstract, every used layer blocked
if {$::env(VIEW) eq "lef"} {
  read_db $::env(INPUT)
  write_abstract_lef -bloat_occupied_layers [file join $::env(OUT) $level.lef]
  puts "wrote [file join $::env(OUT) $level.lef]"
  exit 0
}

# Write the netlists with and without physical-only cells
# Taps, filler and decap have no Liberty view, so they are named as masters.
if {$::env(VIEW) eq "netlist"} {
  read_db $::env(INPUT)
  set physical_cells [concat [list $tap_cell] $fill_cells]
  write_verilog -include_pwr_gnd [file join $::env(OUT) $level.physical.v]
  write_verilog -remove_cells $physical_cells [file join $::env(OUT) $level.v]
  puts "wrote [file join $::env(OUT) $level.physical.v] and $level.v without $physical_cells"
  exit 0
}

# Copy the constraints without set_driving_cell
# A model writer may count the clock port's driver into every arc of the model.
set handle [open $::env(SDC_FILE)]
set text [read $handle]
close $handle
set dropped [regsub -all -line {^[ \t]*set_driving_cell\M(?:.*\\\n)*.*\n} $text "" text]
set plain_sdc [file join $::env(WORK) $level.$corner.nodrive.sdc]
set handle [open $plain_sdc w]
puts -nonewline $handle $text
close $handle
puts "$plain_sdc: $dropped set_driving_cell commands left out"

# Time this corner alone on the sign-off parasitics
read_timing_views
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $plain_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source [file join $root_dir tools hooks model_timing.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set model [file join $::env(OUT) ${level}_$corner.lib]
write_timing_model -library_name ${level}_$corner -cell_name $level $model

# Mark the model as an estimate
set note "Estimate: the SRAM timing views are typical only and serve every corner (derated 10%)."
set handle [open $model]
set text [read $handle]
close $handle
set count [regsub {\n(library \([^)]*\) \{\n  comment : )"[^"]*";} $text "\n/* $note */\n\\1\"$note\";" text]
if {$count != 1} {
  error "no library comment to mark in $model"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
puts "wrote $model"
