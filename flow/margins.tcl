# Timing margins by stage (ps)

# Setup margin for each repair, over the SDC's own uncertainty. Each covers
# what the later stages still lose, down to the sign-off timer.
set setup_margin_place 65
set setup_margin_cts 35

# Global route may end 20 ps short of zero. Its estimates read the 200 worst
# partition endpoints 7.7 to 85.8 ps (median 20.4 ps) below sign-off's
# extraction, a spread wider than the correlation check's 40-ps window, so the
# margin is that median rounded to 5 ps, which leaves the fewest outside it.
# The derivation of every margin is in the flow guide, section Margins.
set setup_margin_grt -20
set setup_margin_drt 25

# Hold margin for every repair, both levels
set hold_margin 10

# Repair the routed layout by ECO when hold, on sign-off's parasitics, is below
# this. A partition's hold reads a few picoseconds worse in flat timing at the
# top than alone, where its own sign-off judges it.
set hold_target_eco 5

# The ECO stage repairs each endpoint under the target to this much above it,
# what hold can lose from the router's estimate to the routed layout
set hold_margin_eco 2
