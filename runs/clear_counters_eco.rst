Clearable counters: the functional ECO of both tops
===================================================

Release 1.4 makes the six event counters clearable by a write, as a
functional ECO of each grade's released top (plan, section Clearable
counters). This record holds the patch's trial, the fixes that the trial
needed, and the ECO's figures in the release run. Stage figures are the
flow's own timer on its extraction; sign-off figures are the sign-off
command's. Setup is at SS, hold at FF, with 5% OCV and the specification's
uncertainty.

The patch
---------

``eco/clear_counters.patch`` changes ``rtl/rxe_csr.sv``, the top bench and
the reference model. In the RTL, a counter word (0x010 to 0x015) becomes a
mapped write address, its write is answered with SLVERR only while the
AXI4-Lite side sees the core reset, six registers ``clear_request`` on
``axil_clk`` hold a clear for one AXI4-Lite cycle, and a flag
``clear_taken`` on ``core_clk`` makes it act in the first core cycle alone,
where the counter loads the event of that cycle. Synthesis of the patched
top gives 37,504 cells and 10,251 flops, against 37,253 and 10,244 for the
released RTL.

Trial on release 1.3's tops
---------------------------

Runs: ``flow/top/change_stage.tcl`` on the released top's ``eco/eco.odb`` of
each grade (800 MHz: release 1.3's layout; 900 MHz: the top rebuilt on the
partition with the repaired hold of the timing ECO stage), at eight and four
threads. Each run took about 35 s.

The first trial put the clear gates up to 50 um from their flops, since a
loop variable in the script hid the point that each gate was given. At 900
MHz this cost the path ``u_csr.counter[5][2]`` to ``u_csr.counter[5][29]``
91 ps (0.3 ps of slack at SS against 91.1), and setup repair then moved and resized 58
start cells, on which the stage stopped. With the gates at their flops:

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 900 MHz
   * - cells added by the patch
     - 237 (192 clear gates)
     - 237 (192 clear gates)
   * - hold and buffer cells added by the repairs
     - 0
     - 0
   * - start cells resized or moved
     - 0
     - 0
   * - new cells that legalization moved over 12 rows (largest move)
     - 7 (``clear_taken``, 30.7 um)
     - 12 (``clear_request[4]``, 25.7 um)
   * - fill cells under new cells, left out
     - 303 of 43,451
     - 307 of 42,900
   * - nets whose pins changed, routed again
     - 467
     - 465
   * - router rule violations
     - 0
     - 0

``frozen`` on the 800-MHz trial passed with 237 cells added, none removed,
resized or moved, and 496 nets rerouted (the router took up 29 nets around
the changed ones), and ``equiv`` proved the trial's netlist equal to the
patched RTL's synthesis. The goals (plan, section Clearable counters) were
set from these figures before the release run.

Worst paths through the new logic, from the stage's reports after the patch
and before the repairs, and on the routed result (slack in ps):

.. list-table::
   :header-rows: 1

   * - grade, check
     - worst path
     - after the patch
     - routed
   * - 800 MHz, setup at SS
     - ``core_reset`` to ``u_csr.counter[1][27]``
     - +262.2
     - +256.9
   * - 800 MHz, hold at FF
     - ``clear_request[5]`` to ``clear_taken`` (patched),
       ``clear_request[4]`` to ``u_csr.counter[4][0]`` (routed)
     - +15.0
     - +28.3
   * - 900 MHz, setup at SS
     - ``u_csr.counter[0][0]`` to ``u_csr.counter[0][31]``
     - +91.1
     - +89.4
   * - 900 MHz, hold at FF
     - ``clear_request[3]`` to ``clear_taken``
     - +14.5
     - +25.7

The review expected the path from a clear request to a counter to miss hold
by about 15 ps at FF under its 30 ps of hold uncertainty (review finding C3).
In this netlist the request passes a ``NOR2``, the counter's ``INVx4`` and a
clear gate before the counter's data input, and its worst hold at FF was
+28.3 ps once routed, so the hold repair of the stage, which repairs only the
endpoints under the 5-ps target, added no cell at either grade. The 900-MHz
counter path is now the top's worst setup path at SS in the flow's timing
(+89.4 ps, against +107.0 ps before the change).

Release run
-----------

Run: ``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=900
SIGNOFF_FLAGS=--record`` on a clean checkout of ``0faaf12`` (release 1.4,
figures committed in ``c1d6c46``). ``make change-top`` ran once for each
grade on that run's released top, and the ECO configurations signed off its
result (``runs/signoff_rxe_top_eco.txt``, ``runs/signoff_rxe_top_900_eco.txt``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 800 MHz (``rxe_top_eco``)
     - 900 MHz (``rxe_top_900_eco``)
   * - cells added (goal: at most 260)
     - 237
     - 237
   * - cells removed, resized, moved (goals: 0)
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted (goal: at most 546)
     - 496
     - 481
   * - ``frozen``: ports, pins, pin order, outline, placement, clock tree
     - 0 changes each; the clock tree's 7 changes are the new flops,
       listed under ``except``
     - the same
   * - ``equiv`` against the patched RTL's synthesis
     - PASS (6 of 6)
     - PASS (6 of 6)
   * - setup at SS, hold at FF (released top in brackets)
     - +113.4 ps (+113.4), +6.3 ps (+7.5)
     - +96.8 ps (+105.4), +6.4 ps (+7.3)
   * - power, workload at TT
     - 233.66 mW (233.65)
     - 262.98 mW (262.97)
   * - static IR drop, VDD and VSS
     - 0.69% and 0.95%
     - 0.79% and 1.08%
   * - router violations, DRC on the default window draw
     - 0, 0
     - 0, 0
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

Sign-off's worst hold at FF on the 800-MHz ECO'd top, +6.3 ps, is the scan
link from ``u_csr.s_axil_rdata[2]`` to ``u_csr.w_data[10]``, a path that the
change did not edit: five of the new flops joined its capture flop's leaf
net, ``clkbuf_leaf_2_axil_aclk`` (fanout 27 to 32, 18.7 to 27.5 fF in the
sign-off reports at FF), which delays that capture clock. The worst setup
path at SS at 900 MHz is the counter path ``u_csr.counter[0][0]`` to
``u_csr.counter[0][31]`` (+96.8 ps at sign-off, +89.4 ps in the flow's
timing), which ends in a clear gate.

.. image:: rxe_top_eco_change.png
   :width: 480

The 800-MHz ECO'd top, routed, with the 237 cells that the change added
marked (``runs/rxe_top_eco_change.png``; the die in
``runs/rxe_top_eco_routed.png``). The 900-MHz pictures are
``runs/rxe_top_900_eco_change.png`` and ``runs/rxe_top_900_eco_routed.png``.
