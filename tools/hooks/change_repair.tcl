# Hook sourced by the functional ECO stage for its repairs.
#
# laypnr's repair_design makes room for a cell that it upsizes by moving its
# neighbours, so the stage sizes its new drivers itself and leaves it out.
# laypnr's setup repair also moves cells, changes the clock tree a little for
# a near miss and rebuilds cones of logic. The ECO keeps every start cell
# where it stands and at its size, so these are left out: -skip_cell_moves,
# -skip_last_gasp, -skip_remap and -skip_pin_swap. The stage stops if a
# repair changed a start cell all the same.
repair_timing -setup -setup_margin $setup_margin_drt -skip_cell_moves -skip_last_gasp -skip_remap -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal
source [file join $root_dir tools hooks eco_hold.tcl]
