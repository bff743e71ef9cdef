# Netlist of a placed or routed DEF

source $::env(KIT_TCL)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Leave out the cells without logic, which have no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "wrote $::env(NETLIST)"
