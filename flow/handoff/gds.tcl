# Hand-off GDS of one level

source $::env(KIT_TCL)
set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
file mkdir $::env(WORK)

# Write the SRAMs' abstract cells from their LEF
set srams [file join $::env(WORK) sram_abstracts.gds]
set command [list $python [file join $root_dir flow handoff sram_abstracts.py] --tech $kit_layer_map --out $srams]
foreach lef $kit_macro_lefs {
  lappend command --lef $lef
}
exec {*}$command >@ stdout 2>@ stderr

# Stream the layout with the cells', partitions' and SRAMs' GDS
# The merge fails on any cell left without a layout.
set merged [file join $::env(WORK) $::env(LEVEL).gds]
set command [list $python [file join $root_dir scripts merge_gds.py] --def $::env(DEF) --tech $kit_layer_map \
  --out $merged --lef $kit_tech_lef]
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(BLOCK_LEFS)] {
  lappend command --lef $lef
}
foreach gds [concat $kit_cell_gds $::env(BLOCK_GDS) [list $srams]] {
  lappend command --gds $gds
}
exec {*}$command >@ stdout 2>@ stderr

# Fold duplicate cells into one
exec $python [file join $root_dir flow handoff unify_cells.py] $merged >@ stdout 2>@ stderr
file rename -force $merged $::env(GDS)
puts "wrote $::env(GDS)"
