# Engine partition settings

set level rxe_engine

# Outline
set target_utilization 56.0
# The clock tree and the hold buffers at the SRAM inputs come after placement,
# so the placed layout may lie below the routed band
set utilization_band_routed {55.5 56.5}
set utilization_band_placed {53.0 56.5}
# 415 rows; at 406 rows, for an exact 2:1 top, the template store no longer
# fits between the bank pairs of the top's column (plan, section Partition outline)
set core_height 112.05
set core_space 0.54
set port_channel 8.0
set macro_halo 2.0
# Width of cells beside the rules SRAM, where its 520 pins fan out to the fixup
set beside_rules 16.0

# Allowances on the synthesized cell area for the routed layout
# The routed partition of commit 4e3a5c9 held 12,544 um2 of cells and SRAMs
# against 7,421 um2 of SRAMs, 4,555 um2 of synthesized cells with scan and the
# 340 um2 hold allowance, so the tree, taps and repair grew the cells by 5.0%.
set cell_growth 0.05
set hold_buffers_per_sram_input 5

# Layers and pins
set top_layer M6
set top_supply_layer M6
# Length of the supply pins' pieces in the abstract: the top's M7 pitch for each rail
set supply_pin_piece 10.8
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set pin_sides {* east}

proc pin_side {name} {
  return east
}

# Scan
set scan_chains {0 1 2 3}
# Each chain within this many percent of the mean of its clock's chains
set chain_tolerance 10
set synchronizer_pattern {*reset_sync*}

# SRAM orientations, so that each pin edge faces its logic
set macro_rules {
  fakeram_256x128 lane {0 MY 1 R0 2 MY 3 R0}
  fakeram7_64x21  lane {0 MY 1 R0 2 MY 3 R0}
  fakeram7_64x256 {}   MY
}

# Taps, as the kit spaces them; sign-off allows 30 um
set tap_distance 25

# Placement
set placement_density 0.55
set port_buffer BUFx4_ASAP7_75t_L

# Routing
# M5 and M6 carry no cell pins and are the only layers over the SRAMs, so the
# detailed router needs little room there. Keeping a quarter of them back left
# the wires across the transition tables and past the rules SRAM's corners one
# or two tracks short.
set route_adjustments {M2-M4 0.25 M5-M6 0.10}
# Edges over by one track may stay after global route, because the detailed
# router clears them where M6 meets the SRAMs' pin edges. With the denser M5
# grid 42 such edges routed with no violation in 20 s, so a miss costs little.
set one_track_edges_allowed 50

proc place_level_pins {} {
  place_pins -hor_layers $::pin_hor_layers -ver_layers $::pin_ver_layers \
    -exclude left:* -exclude top:* -exclude bottom:*
}
