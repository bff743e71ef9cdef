# Netlist of a saved stage

source [file join [file dirname [info script]] .. cells.tcl]

read_db $::env(INPUT)

# Leave out taps, filler and decap, which have no function. The names go in
# as masters, because the kit has no Liberty view of these cells.
set physical_cells [concat [list $tap_cell] $fill_cells]
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical_cells $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST) without $physical_cells"
