# Top settings

set level rxe_top

# Outline
set centre_column 84.0
set partition_channel 10.0
set engine_gap 6.0
set core_space 1.08
set macro_halo 2.0
set feed_band 17.0
set template_shift 10.0
set tap_distance 25

# Layers and pins
set top_layer M7
set top_supply_layer M9
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_sides {
  rec_in_*      west
  rec_out_*     east
  s_axil_*      north
  clk           north
  axil_aclk     north
  rst_n         north
  axil_aresetn  north
  scan_*        south
  test_mode     south
}

# Scan
set scan_chains {16 17 18 19}
set partition_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
# Each chain within this many percent of the mean of its clock's chains
set chain_tolerance 10
set synchronizer_pattern {*reset_sync* *_sync.*}

# Macro orientations: partitions' port edges and the banks' pin edges face the centre column
set macro_rules {
  rxe_engine      engine {0 R0 1 R0 2 MY 3 MY}
  fakeram_256x128 bank   {0 MY 1 MY 2 R0 3 R0}
  fakeram7_64x256 {}     MY
}

# Flip-chip bumps: VDD and VSS each on a 50-um pitch, offset by half a pitch
set bump_pitch 50.0
set bump_offset 12.5
set bump_pad 16.0

# Power grid: M8 and M9 straps at the deck's widest (2.0 um)
set mesh_width 2.0

# Placement
set placement_density 0.65
set port_buffer BUFx4_ASAP7_75t_L

# Global route
# Keep a quarter of M2 to M4 for pin access, and a tenth above, where wires
# only pass through the column and the channels
set route_adjustments {M2-M4 0.25 M5-M7 0.10}

# Let detailed routing start with a few edges over by one track, which it clears
set one_track_edges_allowed 20

# Keep each interface on its side: the records through the channels, the rest over the centre column
# The north and south pins stand between the banks and their halos, clear of
# the partitions' corners, where the feed buses and the banks crowd the edges.
proc place_level_pins {} {
  set block [ord::get_db_block]
  set lower [[$block findInst u_engine0] getBBox]
  set upper [[$block findInst u_engine1] getBBox]
  set channel "[microns [$lower yMax]]-[microns [$upper yMin]]"
  set banks [macros_by_index fakeram_256x128 bank 4]
  set column_lx [expr {[microns [[[dict get $banks 0] getBBox] xMax]] + $::macro_halo}]
  set column_ux [expr {[microns [[[dict get $banks 2] getBBox] xMin]] - $::macro_halo}]
  set column "$column_lx-$column_ux"
  set regions [dict create west left:$channel east right:$channel north top:$column south bottom:$column]
  foreach side {west east north south} {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] eq "SIGNAL" && [pin_side [$bterm getName]] eq $side} {
        lappend names [$bterm getName]
      }
    }
    set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
  }
  place_pins -hor_layers $::pin_hor_layers -ver_layers $::pin_ver_layers
}

proc pin_side {name} {
  foreach {pattern side} $::pin_sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}
