# Timing margins by stage (ps)

# Setup margin for each repair, over the SDC's own uncertainty. Each covers
# what the later stages still lose, down to the sign-off timer.
set setup_margin_place 65
set setup_margin_cts 35

# Global route may end 20 ps short of zero. Its estimates read the 200 worst
# endpoints at least 15 ps (median 26 ps) worse than sign-off's extraction, so
# a margin down to -25 ps keeps every one within 10 ps of optimism, and -20
# leaves 5 ps for the next layout.
set setup_margin_grt -20
set setup_margin_drt 25

# Hold margin for every repair, both levels
set hold_margin 10

# Repair the routed layout by ECO when hold, on sign-off's parasitics, is below
# this. A partition's hold reads a few picoseconds worse in flat timing at the
# top than alone, where its own sign-off judges it.
set hold_target_eco 5
