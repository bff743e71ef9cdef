# Cell lists

# Cells never to be used
# The set-up has already dropped DFFHQx4 and DFFLQx4, which have no scan twin.
#   *x1p* and *xp*: the platform's rule against pin crowding, which also bars
#   the hold buffers below until hold repair frees them
#   SDF* and ICG*: scan flops come only from the swap after the floorplan, and
#   clock gates only from the RTL's wrapper
#   DFFL*, DHL* and DLL*: the design has no falling edge and no latch
#   flops in RVT and SLVT: every register stays in the base library
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFL* DHL* DLL*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_inverters {INVx4_ASAP7_75t_L INVx8_ASAP7_75t_L INVx13_ASAP7_75t_L}
set clock_gate_cell ICGx1_ASAP7_75t_L
# A gate with more registers than one leaf of the tree drives is cloned, each
# clone taking a group by location (the flow guide derives the limit)
set clock_gate_fanout 40

# Hold repair
# Take the delay cells in RVT, which leak less and are slower, so a short path
# needs fewer of them. Free them (unset_dont_use) for hold repair alone.
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer BUFx2_ASAP7_75t_L

# Ties, taps, filler and decap
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set decap_cells {DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
set fill_cells [concat $filler_cells $decap_cells]

# Scan
# The swap keeps the drive of each flop. SDFH has only QN, as DFFHQN has, so
# the chains keep the stored polarity. No scan flop has an asynchronous set
# or clear: DFFASRHQNx1 (the reset synchronizers) is left out of the chains.
set scan_flop SDFHx1_ASAP7_75t_L
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set lockup_latch DLLx1_ASAP7_75t_L
