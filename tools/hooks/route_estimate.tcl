# Hook sourced with the wire values, wherever a stage reads its constraints.
#
# laypnr estimates global routes as taut paths unless told otherwise. On the
# routed partition these put 11% more capacitance on signal nets over 20 um
# than sign-off's extraction found, against 3% for estimates from gcell
# centers, which is how OpenROAD estimates. Centers overstate the short nets
# more (29% against 14%), but there the pins' load dominates, and the long
# nets carry the worst paths: the 200 worst endpoints at global route spread
# over 84 ps against sign-off with centers and over 130 ps with taut paths.
# The setting belongs to the session, so each stage sets it again.
set_global_route_estimate centers
