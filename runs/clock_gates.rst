Clock gates in the layout flow
==============================

With a clock gate in front of each SRAM (commit ``45557eb``), the tree stage
still took each macro's clock pin off its net before the tree was built and
hung it afterwards on a copy of the nearest register leaf. The pin that it
took off now hung from the gate's output, so the search for a leaf found no
tree there, and each SRAM was left on its ``ICGx1`` alone::

    cts: u_lane0.u_class.u_macro clocked from _07378_, which has no tree
    428.6 source latency u_lane2.u_class.u_macro/clk ^
    groute: largest clock slew, every clock pin, 235.8 ps at u_lane2.u_class.u_macro/clk

The tree stage now leaves the SRAM pins on their gates, and the builder
clocks each macro through its gate, which the placement stage puts at the
clock pin. The placement stage also puts each register gate at the centre of
its registers and clones a gate with more than 40 of them. Once the register
groups were gated (commit ``c4e42a0``), most scan links joined flops behind
two different gates, and hold repair filled them with delay cells; the stitch
now takes each gate's group in one run. The flow guide, section Clock gates,
describes the steps and derives the fanout limit.

All runs below are the flow's own stages at eight threads, one placement
each. Hold cells are counted by ``scripts/hold_cells.tcl``, clock slew at TT
in a session with the TT Liberty alone on the stage's database.

Partition
---------

At global route, old flow against new, on the RTL of each commit:

.. list-table::
   :header-rows: 1

   * - figure
     - ``45557eb``, old flow
     - ``45557eb``, new flow, stitch not grouped
     - ``c4e42a0``, old flow
     - ``c4e42a0``, new flow
   * - clock gates (after cloning)
     - 13
     - 69
     - 63
     - 177
   * - setup at SS (ps)
     - +60.1
     - +127.0
     - +84.2
     - +132.3
   * - hold at FF (ps)
     - +9.7
     - +8.7
     - +9.3
     - +9.6
   * - hold cells (scan links, flop data, SRAM inputs, other logic)
     - 2,916 (1,411, 391, 718, 396)
     - 1,997 (1,381, 206, 282, 128)
     - 5,651 (3,508, 572, 620, 951)
     - 1,845 (812, 575, 284, 174)
   * - largest clock slew at TT (ps)
     - 152.9, an SRAM pin
     - 37.3
     - 163.6, an SRAM pin
     - 28.8 (sign-off)
   * - utilization
     - 56.4%
     - 56.1%
     - 57.3%
     - 55.9%

On ``c4e42a0`` the new flow turned the 54 register gates into 168 of 15 to
40 registers (median 36), 5,781 of the 6,523 flops, and 168 of the 177 gates
got a single leaf buffer below them. The routed partition read, in the flow
and in sign-off's ``parasitics``, ``slack``, ``clocks`` and ``electrical``
groups (all PASS):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - gating setup at SS (ps)
     - gating hold at FF (ps)
     - clock slew (ps)
   * - clock tree
     - +170.9
     - +10.0
     - +177.2
     - +45.4
     - 37.8 (SS)
   * - global route
     - +132.3
     - +9.6
     - +174.1
     - +46.7
     - 42.9 (SS)
   * - finish, extracted in the flow
     - +152.0
     - +7.8
     - +184.7
     - +44.9
     - 39.2 (SS)
   * - sign-off
     - +159.5
     - +7.8
     -
     -
     - 28.8 (TT)

Sign-off read a clock skew of 26.2 ps and a port skew of 17.8 ps. The
builder reported a skew of 13.5 ps at the registers, and the timer 52.6 ps
with derates. The ECO stage found nothing to repair, and the router left no
violation. ``make equiv-engine`` and ``equiv-engine-test`` passed in 136 s
and 121 s.

Scan links
----------

On the gated partition of ``c0e2cde`` (the same RTL at the earlier outline),
before the stitch took the groups in one run, 4,680
of 6,447 scan links crossed from one gate's branch to another's (or to the
ungated tree), and 3,293 of them carried hold cells, against 37 of the 1,767
links inside a group. A first version ran all ungated flops of a band as one
group too (1,676 hold cells, setup +132.2 ps); the stitch that keeps them in
serpentine order read 1,732 and +168.9 ps on the same netlist, and is the one
taken.

Top
---

The top was run to global route on the gated top RTL (525 gates, the same
netlist at ``c8a99e1``) with release 1.4's partition views, since the
floorplan of the top does not yet fit the gated partition's outline (below).

.. list-table::
   :header-rows: 1

   * - figure
     - old flow
     - new flow, stitch not grouped
     - new flow
   * - setup at SS (ps)
     - +48.2
     - +137.0
     - +76.5
   * - hold at FF (ps)
     - +8.8
     - +8.6
     - +8.6
   * - hold cells (scan links)
     - 10,417 (7,073)
     - 9,148 (6,814)
     - 3,577 (1,487)
   * - hold cells at SRAM inputs
     - 1,198
     - 346
     - 337
   * - largest clock slew at TT (ps)
     - 167.1, the template SRAM
     - 41.0
     - 32.4
   * - utilization
     - 92.3%
     - 92.1%
     - 91.8%

The new flow gave 555 register gates (35 clones of 9 gates, fanout 8 to 40,
median 8) and 5 SRAM gates. Its worst gating checks at global route were
+186.6 ps (setup, SS) and +73.1 ps (hold, FF). The core clock's tree took
975 buffers, against 629 in release 1.4's top.

Open
----

* The top's floorplan stops on the gated partition's views of ``c4e42a0``:
  the template SRAM, placed between the partitions, overlaps the buffer
  banks ``u_bank0`` and ``u_bank1``. The top was not built on these views.
* The top's setup at global route fell from +137.0 to +76.5 ps with the
  grouped stitch, its worst path now a gated counter's carry in the CSR. Only
  one placement of each was run.
* The builder puts a ``BUFx12f`` below every gate, also below the top's
  8-register gates. The clock power of that is not yet measured.
* The top was not routed, and neither level's power was measured.
