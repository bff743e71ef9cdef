# Layout picture of a placed level

source $::env(KIT_TCL)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins without the supply wires, which would cover them
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(PICTURE)]
puts "wrote $::env(PICTURE)"
