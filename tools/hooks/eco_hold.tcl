# Hook sourced by the ECO stages for their hold repair.
#
# laypnr's repair_timing -hold pads every endpoint that meets the margin only
# narrowly, and repairs every endpoint under the margin. An ECO repairs only
# the endpoints under the target: -hold_missed_only keeps nothing in hand at
# the others, and -hold_beyond aims each repaired endpoint the ECO margin past
# the target. -skip_cell_moves keeps every start cell where it stands.
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_target_eco -hold_beyond $hold_margin_eco -hold_missed_only -skip_cell_moves
set_dont_use $hold_buffers
