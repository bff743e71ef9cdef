Runs
====

Every run that decided something is listed here, newest last, with its
record. Slack is at the slow corner (SS) in mode ``func``, with 5% OCV and the
required uncertainty. Hold is at the fast corner once clocks are built.
Overflow is global-route overflow, and DRC is the router's violation count.
Figures resting on the SRAMs' single timing view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - lane trial
     - rxe_engine
     - e453533
     - synthesis
     - +10 (estimate)
     - 0
     - 
     - 
     - 
     - 26,128 cells at 4 lanes, 31,607 at 5
     - trial synthesis
   * - first placement
     - rxe_engine
     - aa11a7f
     - placement
     - +87.9
     - 0
     - not run
     - 
     - 
     - 200.2 x 112.0 um core, 55.1%, 33,833 cells
     - first placement
   * - first placement
     - rxe_top
     - aa11a7f
     - placement
     - +151.5 (axil_clk +436.7)
     - 0
     - not run
     - 
     - 
     - 486.6 x 236.5 um core, 52,852 cells
     - first placement
   * - first global route
     - rxe_engine
     - aa11a7f
     - global route (rejected)
     - -428.9 before repair
     - -43,735
     - -15.3
     - over 115,000 edges
     - 
     - 200.2 x 112.0 um, 56.1%
     - partition congestion
   * - pair registers and traced channels
     - rxe_engine
     - 1635d05
     - global route (rejected)
     - -104.6 before repair
     - 
     - +6.9
     - 1,182 edges
     - 
     - 204.5 x 112.05 um, 55.0%
     - partition congestion
   * - first routed partition
     - rxe_engine
     - f6f832a
     - GDS, sign-off FAIL (ir, clocks, record)
     - +59.9 (sign-off +62.1)
     - 0
     - +5.7 (sign-off +4.0)
     - 11 one-track edges, cleared
     - 0
     - 205.0 x 112.0 um, 55.8%, 40,819 cells
     - partition congestion
   * - regions released, full sign-off
     - rxe_engine
     - 4e3a5c9 (sign-off at 1ef1a4f)
     - sign-off
     - +130.0
     - 0
     - +5.3
     - 3 edges at global route
     - 0
     - 205.0 x 112.0 um core, 54.6%, 36,826 cells
     - runs/signoff_rxe_engine.txt (SIGNOFF PASS)
   * - full sign-off
     - rxe_top
     - 4e3a5c9 (sign-off at 65a05f3)
     - sign-off
     - +186.4
     - 0
     - +7.9
     - 1 edge at global route
     - 0 (router); 108 markers of M4.W.3 at sign-off
     - 498.4 x 238.7 um die, 58,989 cells
     - runs/signoff_rxe_top.txt (fails ir, drc)
   * - balanced scan chains
     - rxe_top
     - a4b9467 (checks at 9c304de)
     - placement, on the placed partition's abstract
     - +135.9 (axil_clk +426.1)
     - 0
     - not run
     - 
     - 
     - 496.3 x 236.5 um core, 48,316 cells; longest chain 1,893 flops
     - balanced scan chains of the top
   * - calibrated wire values, correlation
     - rxe_engine
     - 963bbb8
     - GDS, sign-off parasitics and slack only
     - +103.9
     - 0
     - +1.5
     - 2 one-track edges at global route
     - 0
     - 205.0 x 112.0 um core, 54.5%, 36,510 cells
     - wire values and global-route correlation (check-rc passes,
       check-correlation fails on 10 of 200 endpoints)
   * - top IR drop and M4.W.3 (scratch ``power,ir`` and ``drc``)
     - rxe_top
     - f43a1c9, 7b750fe and 63679e2
     - GDS, sign-off groups ``power``, ``ir`` and ``drc``
     - 
     - 
     - 
     - 
     - 142 M4.W.3 markers at f43a1c9 and 7b750fe, none after the class-map straps were narrowed
     - 488.2 x 238.7 um die
     - top IR drop (9.79% to 0.71% on VDD); top DRC, rule M4.W.3
   * - partition outline at 56%
     - rxe_engine
     - c7adc53, signed off at f43a1c9
     - sign-off, SIGNOFF PASS
     - +125.7
     - 0
     - +8.2
     - 0
     - 0
     - 199.9 x 112.0 um core, 56.1%
     - partition outline at 56%
   * - first release run, make signoff on a clean checkout
     - rxe_engine
     - 9918c5a
     - sign-off, SIGNOFF PASS (28 checks)
     - +109.0
     - 0
     - +8.2
     - 5 one-track edges at global route
     - 0
     - 201.0 x 113.1 um die (22,738 um2), 55.9%, 36,475 cells
     - runs/signoff.csv
   * - first release run, make signoff on a clean checkout
     - rxe_top
     - 9918c5a
     - sign-off, SIGNOFF PASS (29 checks)
     - +140.1
     - 0
     - +6.7
     - 0 at global route
     - 0
     - 488.2 x 238.7 um die (116,514 um2), 55,165 cells
     - model check failed (5.9 ps, runs/model_check.rst)
   * - release 1.0, make signoff on a clean checkout
     - rxe_engine
     - 9d86bc5
     - sign-off, SIGNOFF PASS (28 checks); --release PASS (29)
     - +109.0
     - 0
     - +8.2
     - 5 one-track edges at global route
     - 0
     - 201.0 x 113.1 um die (22,738 um2), 55.9%, 36,475 cells
     - runs/signoff_rxe_engine.txt, runs/signoff_release.txt
   * - release 1.0, make signoff on a clean checkout
     - rxe_top
     - 9d86bc5
     - sign-off, SIGNOFF PASS (29 checks); model check PASS
     - +140.1
     - 0
     - +6.7
     - 0 at global route
     - 0
     - 488.2 x 238.7 um die (116,514 um2), 55,165 cells
     - runs/signoff_rxe_top.txt, runs/model_check.rst
   * - hand-off SDCs timed alone, on the release layouts
     - both
     - 57033d7 (layouts of 9d86bc5)
     - hand-off
     - +109.0 (rxe_engine), +140.1 (rxe_top), as at sign-off
     - 0
     - +8.2, +6.7, as at sign-off
     - 
     - 
     - 
     - runs/handoff_sdc.rst
   * - correlation attempt A1b, long nets from 100 um held to M4 to M6
     - rxe_engine
     - d91b7f4 with the change in the record
     - ECO; correlation check FAIL (14)
     - +95.4 (flow)
     - 0
     - +6.9 (flow)
     - 3 one-track edges at global route
     - 
     - 55.9%, 36,483 cells at global route
     - runs/rc_correlation.rst
   * - correlation attempt A2b, wires over 100 um cut at placement
     - rxe_engine
     - d91b7f4 with the change in the record
     - ECO; correlation check FAIL (10)
     - +120.8 (flow)
     - 0
     - +8.2 (flow)
     - 3 one-track edges at global route
     - 
     - 56.0%, 36,691 cells at global route
     - runs/rc_correlation.rst
   * - correlation attempt, short nets estimated from placement
     - rxe_engine
     - 188892e with the change in the record
     - ECO; correlation check FAIL (44 at -20 ps, 12 at -13.3 ps)
     - +98.0 (flow)
     - 0
     - +12.4 (flow)
     - 9 one-track edges at global route
     - 
     - 56.5%, 38,267 cells at global route
     - runs/rc_correlation.rst
   * - release 1.1, make signoff on a clean checkout
     - rxe_engine
     - 0fc4c73
     - sign-off, SIGNOFF PASS (28 checks); --release PASS (29)
     - +109.0
     - 0
     - +8.2
     - 5 one-track edges at global route
     - 0
     - 201.0 x 113.1 um die (22,738 um2), 55.9%; routed DEF equal to release 1.0's
     - runs/signoff_rxe_engine.txt, runs/signoff_release.txt
   * - release 1.1, make signoff on a clean checkout
     - rxe_top
     - 0fc4c73
     - sign-off, SIGNOFF PASS (29 checks); --release PASS (30); model and hand-off SDC checks PASS
     - +140.1
     - 0
     - +6.7
     - 0 at global route
     - 0
     - 488.2 x 238.7 um die (116,514 um2); routed DEF equal to release 1.0's
     - runs/signoff_rxe_top.txt, runs/signoff_release.txt
   * - attempt A5: budgets as numbers, nets under 20 um from placement, clock nets at the tree's spacing
     - rxe_engine
     - 907502d
     - ECO; correlation check FAIL (7 at -2 ps, 1 at its best margin of -1.2 ps); not taken
     - +98.8 (flow)
     - 0
     - +11.1 (flow)
     - 3 one-track edges at global route
     - 0
     - 56.4%, 37,799 cells at global route (2,010 hold buffers there)
     - runs/rc_correlation.rst
   * - A5 variant, nets under 20 um, global-route hold margin 8 ps
     - rxe_engine
     - 907502d with those values
     - ECO; correlation check FAIL (3 at its best margin of -2.0 ps)
     - +103.6 (flow)
     - 0
     - +11.5 (flow)
     - 
     - 0
     - 56.5%, 38,172 cells at global route
     - runs/rc_correlation.rst
   * - A5 variant, nets under 40 um
     - rxe_engine
     - 907502d with that reach
     - ECO; correlation check FAIL (7 at -2 ps)
     - +101.8 (flow)
     - 0
     - +10.6 (flow)
     - 
     - 
     - 56.3%, 37,621 cells at global route
     - runs/rc_correlation.rst
   * - A5 variant, nets under 80 um
     - rxe_engine
     - 907502d with that reach
     - ECO; correlation check FAIL (2 at its best margin of -1.1 ps; one endpoint 44 ps optimistic outside the 200)
     - +99.2 (flow)
     - 0
     - +10.7 (flow)
     - 
     - 
     - 56.3%, 37,587 cells at global route
     - runs/rc_correlation.rst
   * - partition models checked, flow's views timed on sign-off parasitics
     - rxe_engine
     - 1095321 and a0ff551 (layouts of 0fc4c73)
     - views; model check of the release views FAIL (19.9 ps, 3.87 fF), of the
       new views and the hand-off models PASS (0.8 ps, 0.0001 fF)
     - +109.0, as at sign-off
     - 0
     - +8.2, as at sign-off
     - 
     - 
     - 
     - runs/model_check.rst
   * - release 1.2, make signoff on a clean checkout
     - rxe_engine
     - 82bf84f
     - sign-off, SIGNOFF PASS (28 checks); --release PASS (29)
     - +109.0
     - 0
     - +8.2
     - 5 one-track edges at global route
     - 0
     - 201.0 x 113.1 um die (22,738 um2), 55.9%; routed DEF equal to release 1.1's
     - runs/signoff_rxe_engine.txt, runs/signoff_release.txt
   * - release 1.2, make signoff on a clean checkout
     - rxe_top
     - 82bf84f
     - sign-off, SIGNOFF PASS (29 checks); --release PASS (30); model and hand-off SDC checks PASS, the partition's models included
     - +113.4
     - 0
     - +7.5
     - 0 at global route
     - 0
     - 488.2 x 238.7 um die (116,514 um2); laid out again on the partition's corrected views
     - runs/signoff_rxe_top.txt, runs/signoff_release.txt
   * - 900-MHz trial at 1.111 ns (scratch checkout of a73129d with the
       grade's values set by hand in the SDCs and design files)
     - rxe_engine
     - a73129d
     - ECO
     - +64.1 (flow); placement +129.2, global route +50.5
     - 0
     - +12.3 (flow)
     - 6 one-track edges at global route
     - 0
     - 199.9 x 112.05 um core, the same die as at 800 MHz; 3,547 HB cells
     - runs/grade900.rst
   * - 900-MHz trial at 1.111 ns, on the trial partition's views
     - rxe_top
     - a73129d
     - ECO (nothing to repair)
     - +110.8 (flow); placement +152.5, global route +75.7
     - 0
     - +8.6 (flow)
     - 2 one-track edges at global route
     - 0
     - 488.2 x 238.7 um die; SLVT 3.0%; 7,398 HB cells
     - runs/grade900.rst
   * - SRAM clocks one and two buffer levels earlier (scratch edit of the
       tree stage on the trial's placed partition); not taken
     - rxe_engine
     - a73129d
     - global route
     - +43.5 and +53.8 (flow; +50.5 as built)
     - 0
     - +3.0 and +4.4 (flow; +7.2 as built)
     - 
     - 
     - HB cells at SRAM inputs 418 to 265 and 264, of 2,387 in all
     - runs/grade900.rst
   * - 900-MHz grade, first make signoff GRADE=900
     - rxe_engine, rxe_top
     - 05605d5
     - sign-off: every check passed but the record, which had no row yet
       (and the top's levels check, which read the partition's FAIL); own
       checks all PASS but correlation (5 of 200)
     - +69.4 (partition), +116.2 (top); flat +101.3
     - 0
     - +11.9, +8.5; flat +8.5
     - 
     - 0
     - partition DEF byte-identical to the trial's; 56.4% routed
     - runs/grade900.rst
   * - release 1.3, make signoff SIGNOFF_FLAGS=--record on a clean checkout
     - rxe_engine, rxe_top
     - 0e9a05e (figures in 8931485)
     - sign-off, SIGNOFF PASS (28 and 29 checks); --release PASS (29 and
       30); own checks all PASS but correlation (10 of 200)
     - +109.0, +113.4; flat +113.4
     - 0
     - +8.2, +7.5; flat +7.5
     - as in release 1.2
     - 0
     - routed DEFs of both levels byte-identical to release 1.2's
     - runs/signoff_rxe_engine.txt, runs/signoff_rxe_top.txt,
       runs/signoff_release.txt
   * - release 1.3, make signoff GRADE=900 SIGNOFF_FLAGS=--record on the same
       checkout
     - rxe_engine_900, rxe_top_900
     - 0e9a05e (figures in 8931485)
     - sign-off, SIGNOFF PASS (28 and 29 checks); --release PASS (29 and
       30); own checks all PASS but correlation (5 of 200)
     - +69.4, +116.2; flat +101.3
     - 0
     - +11.9, +8.5; flat +8.5
     - 6 one-track edges (partition), 2 (top) at global route
     - 0
     - partition 201.0 x 113.1 um die, 56.4%; top 488.2 x 238.7 um; SLVT
       3.0% at the top; DEFs byte-identical to the grade's first run
     - runs/grade900.rst, runs/signoff_rxe_engine_900.txt,
       runs/signoff_rxe_top_900.txt, runs/signoff_release.txt
   * - hold repair only under the target (finding F1), the 900-MHz
       grade laid out again
     - rxe_engine_900
     - a59abdc
     - ECO, then sign-off in the release 1.4 run
     - +71.1 (sign-off)
     - 0
     - +8.2 (sign-off; +11.9 before)
     - as in release 1.3 (the stages before the ECO stage are unchanged)
     - 0
     - 56.1% routed (56.4% before); 2,388 HB cells (3,547 before)
     - runs/grade900.rst, runs/signoff_rxe_engine_900.txt
   * - clearable-counter ECO, trial on release 1.3's tops (``make
       change-top``)
     - rxe_top (both grades)
     - 49c1ac7 and 350d444
     - change stage; ``frozen`` and ``equiv`` PASS at 800 MHz
     - through the change +256.9 (800 MHz), +89.4 (900 MHz), flow
     - 0
     - through the change +28.3, +25.7 (flow)
     - 
     - 0
     - 237 cells added, none removed, resized or moved; 467 and 465 nets
       routed again (496 in ``frozen`` at 800 MHz)
     - runs/clear_counters_eco.rst
   * - release 1.4, make signoff SIGNOFF_FLAGS=--record on a clean checkout
     - rxe_engine, rxe_top, rxe_top_eco
     - 0faaf12 (figures in c1d6c46)
     - sign-off, SIGNOFF PASS (28, 29 and 30 checks); own checks all PASS
       but correlation (10 of 200)
     - +109.0, +113.4, +113.4; flat (ECO'd top) +113.4
     - 0
     - +8.2, +7.5, +6.3; flat (ECO'd top) +6.3
     - as in release 1.3
     - 0
     - partition and released top byte-identical to release 1.3's; ECO'd
       top 237 cells added, 496 nets rerouted
     - runs/signoff_rxe_engine.txt, runs/signoff_rxe_top.txt,
       runs/signoff_rxe_top_eco.txt, runs/clear_counters_eco.rst
   * - release 1.4, make signoff GRADE=900 SIGNOFF_FLAGS=--record on the
       same checkout
     - rxe_engine_900, rxe_top_900, rxe_top_900_eco
     - 0faaf12 (figures in c1d6c46)
     - sign-off, SIGNOFF PASS (28, 29 and 30 checks); own checks all PASS
       but correlation (8 of 200)
     - +71.1, +105.4, +96.8; flat +101.3 (released top), +96.8 (ECO'd top)
     - 0
     - +8.2, +7.3, +6.4; flat +7.3, +6.4
     - 
     - 0
     - partition 56.1% routed, 2,388 HB cells; top SLVT 1.0%; ECO'd top
       237 cells added, 481 nets rerouted
     - runs/signoff_rxe_engine_900.txt, runs/signoff_rxe_top_900.txt,
       runs/signoff_rxe_top_900_eco.txt, runs/clear_counters_eco.rst
   * - further DRC window draws on the ECO'd tops, seeds 2 and 3
     - rxe_top_eco, rxe_top_900_eco
     - layouts of 0faaf12, run from c1d6c46
     - sign-off group ``drc`` alone, PASS for each draw
     - 
     - 
     - 
     - 
     - none beyond the stock classes
     - 236 of 1,176 windows a draw
     - runs/drc_tt_loads.rst
   * - TT model and hand-off SDC checks on release 1.4's views
     - both levels and the ECO'd top of each grade
     - views of 0faaf12, run from c1d6c46
     - own checks, PASS at SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - at TT within 0.9 ps (setup) and 1.1 ps (hold) at the tops
     - runs/drc_tt_loads.rst
   * - clock gates in the flow: gated partition to the ECO stage and
       sign-off's timing groups, gated top to global route on release 1.4's
       partition views
     - rxe_engine, rxe_top
     - c8a99e1
     - partition: ECO stage, nothing to repair; sign-off ``parasitics``,
       ``slack``, ``clocks``, ``electrical`` PASS; top: global route
     - +159.5 (sign-off); top +76.5 (global route)
     - 0
     - +7.8; top +8.6
     - partition 2 edges over by one track; top 0
     - 0 (partition)
     - partition 55.9%, 1,845 HB cells, 177 clock gates; top 91.8%, 3,577 HB
       cells, 560 clock gates
     - runs/clock_gates.rst
   * - release 1.4 power by kind and at idle
     - rxe_engine, rxe_top_eco, both grades
     - layouts of 0faaf12, sources of c1d6c46
     - sign-off ``power`` on the idle bench
     - 
     - 
     - 
     - 
     - 
     - block 233.66 and 262.98 mW at the workload, 211.80 and 238.01 mW at
       idle
     - runs/power_release14.rst
   * - gated RTL, first full build of both grades
     - rxe_engine, rxe_top, 800 and 900 MHz
     - 4b775ef
     - sign-off of both levels: all checks pass but ``record`` (not
       written) and the top's ``levels``, which follows it
     - +195.0, +102.2; top +149.9, +103.8
     - 0
     - +6.4, +8.1; top +6.5, +3.2
     - partition 3 and 8 edges over by one track; top 1 and 3
     - 0
     - 38.67 and 43.39 mW a partition, 180.56 and 202.75 mW the block;
       die 21,125 and 109,710 um2
     - runs/clock_gating_build.rst
   * - release 1.5, first release run (stopped)
     - rxe_engine, rxe_top, 800 and 900 MHz
     - 6a97958
     - partition sign-off PASS at both grades; the 800-MHz top failed
       ``electrical`` (``test_mode`` pins of ``u_engine1`` and
       ``u_engine3``, 351 ps against 320), and both runs were stopped
     - 
     - 
     - 
     - 
     - 
     - die 109,585 um2 at 800 MHz, channel 9.94 um
     - runs/reset_repairs.rst
   * - release 1.5, release run
     - rxe_engine, rxe_top, 800 and 900 MHz
     - d14e2cf
     - SIGNOFF PASS at both levels of both grades, figures recorded
     - +195.0, +102.2; top +112.7, +109.3
     - 0
     - +6.4, +8.1; top +4.0, +6.0
     - partition 3 and 8 edges over by one track; top 4 and 1
     - 0
     - 38.67 and 43.39 mW a partition, 180.54 and 202.37 mW the block;
       die 21,125 and 21,168 um2 (partition), 109,585 and 109,765 um2 (top)
     - runs/reset_repairs.rst, runs/signoff_rxe_top.txt
   * - release 1.5 test-mode equivalence of the gated top, one proof and
       two
     - rxe_top, 800 and 900 MHz
     - layouts of d14e2cf, make include of d53f6d7
     - one proof: exit 2 after 2,963 s; two proofs: EQUIVALENT at both
       grades
     - 
     - 
     - 
     - 
     - 
     - 17 and 9 s at 800 MHz, 20 and 10 s at 900 MHz
     - runs/equivalence_test_mode.rst
   * - release 1.5 power at idle
     - rxe_engine, rxe_top, 800 and 900 MHz
     - layouts of d14e2cf, run from 5178e45
     - ``make power-idle``, within the idle targets
     - 
     - 
     - 
     - 
     - 
     - partition 20.21 and 22.68 mW, block 102.35 and 114.66 mW
     - doc/releases.rst, section Release 1.5
