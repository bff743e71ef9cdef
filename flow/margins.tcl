# Timing margins by stage (ps)

# Setup margin for each repair, over the SDC's own uncertainty. Each covers
# what the later stages still lose, down to the sign-off timer.
set setup_margin_place 65
set setup_margin_cts 35

# Global route may stop 20 ps short of the final margin, because detailed
# routing gave back 20 to 45 ps of setup on this kit.
set setup_margin_grt 5
set setup_margin_drt 25

# Hold margin for every repair, both levels
set hold_margin 10
