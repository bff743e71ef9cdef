# Hook sourced before a timing model is written.
#
# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), which takes up to 6 ps off an
# early edge through such a gate. The sign-off timer times them one by one.
# The models are timed as sign-off times the netlist, so that chip
# integration, timing the block by its model, reads what sign-off read.
set_joint_inputs 0
