900-MHz grade: trial, hold-repair cells and closure
===================================================

This record holds the runs that decided the 900-MHz grade: the trial at
1.111 ns, the count of hold-repair cells and the test of an earlier SRAM
clock, and the closure runs. Setup is at SS in function mode, hold at FF,
both with 5% OCV and the specification's uncertainty. Stage figures are the
flow's own timer; sign-off figures are the sign-off command's.

Trial at 1.111 ns
-----------------

Run: a scratch checkout of ``a73129d`` (release 1.2's flow and RTL) in which
the two function-mode SDCs and the design files were set by hand to the
grade's values (core clock 1,111 ps, AXI4-Lite clock 2,222 ps, budgets 444,
489 and 889 ps, scan ports idle at 556 ps, partition ports 667 ps), built with
``make eco-engine``, a parasitics-only sign-off run of the partition,
``make views-engine`` and ``make eco-top`` at four threads. Scan flops, clock
gates, OCV and uncertainty were in from placement on. Nothing else was
changed. The grade's own build (``make signoff GRADE=900``, commit
``05605d5``) later gave a partition DEF byte-identical to this trial's, at
eight threads.

Worst setup slack by stage (ps; SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - stage
     - ``rxe_engine`` setup
     - ``rxe_engine`` hold
     - ``rxe_top`` setup (``core_clk``)
     - ``rxe_top`` hold
   * - synthesis estimate
     - -34.8 (800 MHz: -41.4)
     -
     - -95.1
     -
   * - global placement, before repair
     - +57.5
     -
     - +0.8 (``axil_clk`` +354.2)
     -
   * - placement, after repair (ideal clocks)
     - +129.2
     - -10.7
     - +152.5
     - -6.4
   * - clock tree built, before repair
     - +71.7
     - -40.2
     - +121.1
     - -31.2
   * - clock tree, after repair
     - +38.4
     - +10.0
     - +121.1
     - +8.2
   * - global route, after repair
     - +50.5
     - +7.2
     - +75.7
     - +9.2
   * - routed, the flow's extraction
     - +64.0
     - +5.0
     - +110.8
     - +8.6
   * - ECO
     - +64.1
     - +12.3
     - nothing to repair
     -

The five worst partition paths after placement were all paths of the fixup
into or out of its span registers, with 129.2 to 136.4 ps to spare:
``g_pair[0].u_pair.row_out`` to ``u_fixup.span_tags[114]`` (+129.2), the
input ``span_ready`` to ``u_fixup.span_tags[15]`` (+133.2, its budget now
667 ps), ``u_lane0.u_trans.u_macro`` to ``u_fixup.span_tags[85]`` (+134.6),
and ``u_fixup.span_tags[141]`` and ``[115]`` to their output ports (+135.3,
+136.4). Once routed, the worst were the span outputs (``span_tags[140]``,
+64.0) and ``span_ready`` to ``u_fixup.span_buf[1]`` (+69.0): the partition's
port paths, which moved with their budgets as derived again (60% of the
period outside, 444 ps inside against 500 ps at 800 MHz).

At the top, the register-to-register path that binds at 800 MHz (the
distributor's ``skid_count`` to the feed's ``read_buf``, +113.4 ps at
sign-off) would lose 139 ps at 1.111 ns if nothing else changed. The trial
did not show that loss: each repair stage works to the period, and the top's
repair swapped and sized the cells on such paths, SLVT cells rising from 737
(1.4%) in release 1.2 to 1,545 of 51,219 (3.0%), far under the 35% limit.
The partition needed almost none (14 cells). The outline did not move: the
floorplan stage derived a core of 199.9 by 112.05 um from the 900-MHz
netlist (11,324 um2 at synthesis against 11,326.6 um2), the same 200.988 by
113.13 um die as at 800 MHz, and the top's die stayed 488.2 by 238.7 um.

Classes of path and what was done
---------------------------------

* Partition port paths: the budgets were derived again from the top's (667
  ps outside), and the flow closed them with +64 ps in the trial. No
  placement or sizing change of the port logic was needed.
* Critical cells of the top: the flow's repair took SLVT to 3.0% at the top,
  as above, within the 35% share. No cell list changed.
* Clock structure at the SRAMs: tested and not taken (below).

Hold-repair cells and the SRAM clock
------------------------------------

Each hold-repair delay cell (``HB*``) was traced forward, through any
further ``HB`` cells, to the pins that its chain drives, and counted by the
kind of pin: a scan flop's scan input (``SI``), a flop's data input (``D``),
an SRAM input, or other logic. Script: an OpenROAD Tcl loop over the
database's instances, run on the ECO databases; not committed.

.. list-table::
   :header-rows: 1

   * - layout
     - ``HB`` cells
     - scan inputs
     - flop data
     - SRAM inputs
     - other logic
   * - ``rxe_engine``, 800 MHz (release 1.2 layout, rebuilt byte-identical)
     - 2,277
     - 1,395
     - 368
     - 322
     - 192
   * - ``rxe_engine``, 900 MHz, global route
     - 2,387
     - 1,470
     - 316
     - 418
     - 183
   * - ``rxe_engine``, 900 MHz, after the ECO
     - 3,547
     - 2,517
     - 392
     - 418
     - 220
   * - ``rxe_top``, 800 MHz (release 1.2 layout, rebuilt byte-identical)
     - 7,625
     - 5,639
     - 1,038
     - 264
     - 684
   * - ``rxe_top``, 900 MHz, trial
     - 7,398
     - 5,258
     - 1,367
     - 378
     - 395

So the hold-repair cells are not mostly at the SRAM inputs: 14% of them in
the partition and 3 to 5% at the top are. Most sit on scan links, where one
flop's output drives the next flop's scan input with no logic between. On
those links the clocks of the two flops differ by -8.4 to +9.5 ps at FF
(2,101 of 6,354 partition links carry one to three cells), so the cells
cover the flop's own clock-to-output against the scan input's hold time, the
10-ps hold uncertainty and the flow's 10-ps hold margin, not clock skew.

An earlier SRAM clock was tested on the trial's placed partition: the flow
hangs each SRAM clock pin beside its nearest register leaf, through a copy of
that leaf's buffer on the leaf's parent net; the test moved that copy one or
two buffer levels up the tree (scratch edit of the tree stage, cts and
global route at four threads):

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - hold cells at the tree stage
     - ``HB`` cells at global route
     - at SRAM inputs
     - setup at global route
     - hold at global route
   * - beside the leaf (the flow)
     - 1,650
     - 2,387
     - 418
     - +50.5
     - +7.2
   * - one level up
     - 1,443
     - 2,274
     - 265
     - +43.5
     - +3.0
   * - two levels up
     - 1,393
     - 2,271
     - 264
     - +53.8
     - +4.4

Taking the SRAM clocks earlier removed about 150 of the 418 cells at SRAM
inputs (37%), 5% of all, some 9 um2 of a 22,400-um2 core. The SRAMs' input
paths have setup to spare (at least 137.4 ps at SS on the trial's sign-off
parasitics, against 101.3 ps for the SRAM output paths and 69 ps for the
port paths), so the change would have cost nothing that binds either; it
gains too little to alter the clock structure of both grades. It is not
taken, and the 800-MHz layouts stay as released.

The ECO stage repairs hold when the routed layout reads below its 5-ps hold
target. The 900-MHz partition read +5.0 ps at FF, under the target by
rounding, so the stage repaired hold to the 10-ps margin and inserted 1,200
hold cells in three passes (the router pads every endpoint that meets hold
narrowly); the count of ``HB`` cells rose by 1,160, 1,047 of them on scan
links. Sign-off reads the routed partition at 56.4% (800 MHz: 55.9%), inside
the band of 55.5 to 56.5%. The 800-MHz partition read above the target and
had nothing to repair.

Closure runs
------------

No fix beyond the budgets derived again was needed, so the grade closed in
its first run and the release run repeated it byte for byte.

.. list-table::
   :header-rows: 1

   * - run
     - ``rxe_engine_900``
     - ``rxe_top_900``
     - own checks
   * - first ``make signoff GRADE=900`` at eight threads, commit ``05605d5``
     - every check passed but the record, which had no row yet: setup +69.4
       ps, hold +11.9 ps, 55.11 mW, IR drop 0.81%, 56.4% routed
     - every check passed but the record, and the levels check, which read
       the partition's FAIL: setup +116.2 ps, hold +8.5 ps, 263.3 mW, IR drop
       1.07%
     - all PASS but correlation (5 of 200); flat timing +101.3 ps and +8.5 ps
   * - release 1.3, ``make signoff GRADE=900 SIGNOFF_FLAGS=--record`` at six
       threads on a clean checkout of ``0e9a05e``
     - SIGNOFF PASS, 28 checks; the same figures, routed DEF byte-identical
     - SIGNOFF PASS, 29 checks; the same figures, routed DEF byte-identical
     - the same results

The top's worst setup path at 900 MHz runs from ``u_subst.free_valid[1]`` to
``u_distributor.rec_in_ready`` (+116.2 ps), and its worst hold is a scan link
in the substitution unit's packer (+8.5 ps). The partition's worst setup is
``span_ready`` to ``u_fixup.span_buf[1]`` (+69.4 ps), and its worst output
``u_fixup.span_tags[140]`` to its port (+92.9 ps).
