Fiesole-RXE correlation record
==============================

The layout stages estimate wire resistance and capacitance from per-layer
unit values until the design is routed, and global route repairs timing on
those estimates with its own setup margin. Two own checks hold the estimates
to sign-off's extraction on the routed partition ``rxe_engine``:
``check-rc`` compares the unit R and C of each routing layer, and
``check-correlation`` compares the global-route slack of the 200 worst setup
endpoints, less the global-route margin, with their slack in sign-off's
extracted timing. This record gives both results on the final routed
partition, how the unit values and the margin were derived, and how you rerun
both checks on a new block.

Run
---

The figures of this record come from the first release run, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``9918c5a``. The
release runs on ``9d86bc5`` (release 1.0) and on release 1.1 built the same
partition and gave the same figures in both checks. The first run built the partition with the calibrated values below and signed it off (setup
+109.0 ps at SS, hold +8.2 ps at FF), then ran ``check-rc`` and
``check-correlation`` on it. ``check-rc`` passed and ``check-correlation``
failed on 13 of the 200 endpoints. The causes below were traced on the
partition of commit ``963bbb8``, where the calibration was made, with
10 endpoints outside the window.

Unit R and C
------------

Each wire shape is extracted as a segment of its own with the kit's rules,
coupling grounded (Miller factor 1) and no via resistance, and its R and C
are summed by layer and divided by the layer's routed length. The estimate
is the value that the flow's wire settings give the layer. The limit is 5%
on each value.

.. list-table::
   :header-rows: 1

   * - layer
     - routed length (um)
     - R extracted (ohm/um)
     - R estimated
     - difference
     - C extracted (fF/um)
     - C estimated
     - difference
   * - M2
     - 46,912
     - 32.48
     - 32.50
     - +0.1%
     - 0.1745
     - 0.1744
     - -0.0%
   * - M3
     - 95,684
     - 32.54
     - 32.57
     - +0.1%
     - 0.1553
     - 0.1565
     - +0.8%
   * - M4
     - 77,221
     - 18.56
     - 18.56
     - 0.0%
     - 0.1678
     - 0.1718
     - +2.4%
   * - M5
     - 75,691
     - 19.26
     - 19.27
     - +0.1%
     - 0.1723
     - 0.1725
     - +0.1%
   * - M6
     - 81,367
     - 11.97
     - 11.97
     - 0.0%
     - 0.1828
     - 0.1901
     - +4.0%

The values were fitted on the partition of commit ``963bbb8``, where every
layer came within 0.8%. On the release layout M4 and M6 capacitance read 2.4%
and 4.0% high, within the 5% limit. At ``963bbb8`` the extraction of the check
and sign-off's SPEF held the same capacitance (65,220 against 65,234 fF),
which ties the check to sign-off.

Derivation of the unit values
-----------------------------

The set-up copies the platform's wire values, which were fitted on other
designs, and the flow now reads ``flow/layer_rc.tcl`` instead. That file
keeps the platform's M1, M7 and via values and sets M2 to M6 from the routed
partition.

Resistance starts from the extraction rules' sheet value at each layer's
minimum width. The extractor reads short segments higher per micron, and the
routed average lies above the rules' value by the share that M2's many short
jogs and the upper layers' long runs give it:

.. list-table::
   :header-rows: 1

   * - layer
     - rules (ohm/um)
     - routed average (ohm/um)
     - over the rules
     - platform value (ohm/um)
   * - M2
     - 29.71
     - 32.50
     - 9.4%
     - 46.23
   * - M3
     - 31.29
     - 32.57
     - 4.1%
     - 36.33
   * - M4
     - 18.04
     - 18.56
     - 2.9%
     - 20.31
   * - M5
     - 18.99
     - 19.27
     - 1.5%
     - 19.30
   * - M6
     - 11.88
     - 11.97
     - 0.8%
     - 11.86

Capacitance has no such fixed value, because it follows how closely the
router packs each layer, so it is the routed average itself. The values in
the file come from a partition built with a first calibration, and the
final partition lies within 1% of them, so one more pass changes nothing
that the check can see.

The extractor adds each via's resistance to the wire segment beside it. The
estimates price vias apart, with the platform's via values, so the check
clears the cut layers' resistance before it extracts. Counted with the vias,
M2 would read 70.6 ohm/um, and a value fitted to that would count each via
twice.

Placement uses one value for all signal wires and one for clock wires. The
signal value is the layers' average weighted by routed signal length (22.37
ohm/um and 0.1734 fF/um). The clock value is the average of the extracted
clock nets (25.60 ohm/um and 0.1394 fF/um), whose wires have fewer
neighbours and carry about a fifth less capacitance per micron than signal
wires.

Slack correlation
-----------------

The global-route side times ``groute.odb`` at SS with the flow's wire
settings and global-route estimate, and reads the constraints again on the
estimated wires as the stage does. The extracted side times the final
netlist with sign-off's SS SPEF. The difference is the global-route slack,
less the margin, minus the extracted slack, so a positive difference is
optimistic. The check allows at most 30 ps either way and at most 10 ps of
optimism.

.. list-table::
   :header-rows: 1

   * - difference (ps)
     - before (margin 5 ps)
     - after, ``963bbb8`` (margin -20 ps)
     - release, ``9918c5a`` (margin -20 ps)
   * - below -50
     - 22
     - 2
     - 3
   * - -50 to -30
     - 113
     - 8
     - 9
   * - -30 to -20
     - 65
     - 8
     - 7
   * - -20 to -10
     - 0
     - 30
     - 21
   * - -10 to 0
     - 0
     - 131
     - 71
   * - 0 to +10
     - 0
     - 21
     - 88
   * - over +10
     - 0
     - 0
     - 1
   * - worst optimistic
     - -22.8, u_fixup.span_tags[98] (none optimistic)
     - +5.3, u_lane1.word_head[0]
     - +12.3, u_fixup.span_tags[51]
   * - worst pessimistic
     - -87.1, span_tags[124]
     - -78.4, u_fixup.span_tags[62]
     - -65.8, u_fixup.span_tags[99]
   * - median
     - -32.1
     - -5.9
     - -0.5
   * - outside 30 ps
     - 135
     - 10
     - 12

Before is the partition built at commit ``feacacc`` with the platform's wire
values, taut-path estimates and a 5-ps margin, timed as the check then did.
The global-route slack of the 200 worst endpoints after the change lies from
69.1 to 110.8 ps.

Causes
------

Each endpoint's worst path at global route was timed again in the extracted
layout from the same startpoint, and the difference was split by where it
arises: the clock latency of the launching and capturing registers, the
latency of the register that a port budget counts from, the SRAMs' own arcs,
and the wires (wire delay, and the change in cell delay and setup time that
the load brings). The mean of each part over the 200 endpoints, in ps, with
no margin:

.. list-table::
   :header-rows: 1

   * - part
     - before
     - after
   * - clock latency at the registers
     - +22.6
     - +23.9
   * - port budgets
     - -30.2
     - -29.9
   * - SRAM arcs
     - 0.0
     - 0.0
   * - wires
     - -24.5
     - -23.6
   * - total
     - -31.9
     - -29.3

Global route estimates the clock tree about 10% slower than extraction finds
it: its clock wires carry 30% more capacitance, since the estimates give
clock nets the signal average of each layer. Most of the 200 endpoints are
input paths, where the capturing register's later clock (+28 ps) and the
later clock of the register that the input budget counts from (-33 ps)
nearly cancel. The SRAMs' arcs come from one timing view in both, and their
loads count under wires.

Timed in the sign-off timer on the router's own estimates, the same paths
lie 3.2 ps (mean) from the router's timing, and up to 27.7 ps on output
ports, where the router counts the budget's register on its early clock and
gives reconvergence credit. The rest of each difference comes from the
estimated wires.

Three causes were fixed in the flow:

* Unit values. The platform's values read M2 resistance 42% high and M4
  capacitance 9% high; the calibrated values lie within 1%.
* Port budgets. The constraints pick the register nearest the mean clock
  arrival when they are read, and global route, the ECO stage and the final
  report read them before any wire. On the earlier layout the flow read
  fast-corner hold at cfg_wdata[9] as +7.9 ps and sign-off -0.9 ps, against
  different registers; read again after the parasitics, the flow reads
  -0.7 ps. Every stage after the tree now reads the constraints again once
  its wires are estimated or extracted.
* Estimated route length. The router's default estimate follows taut paths,
  which put 11% more capacitance on signal nets over 20 um than extraction
  found. Estimates from gcell centers, as OpenROAD makes them, come within
  3% on those nets, and overstate short nets more (29%), where the pins'
  load dominates. With the calibrated values, the 200 worst endpoints spread
  over 130 ps against sign-off with taut paths and over 84 ps with centers.

What remains is per net and not fixable by a layer value. Long wires between
the lanes and the fixup take M2 and M3 guides at global route and are lifted
to M4 and M5 by detailed routing (one such net reads 2,884 ohm estimated and
1,700 ohm extracted), and wires over the SRAMs and in sparse regions read
0.12 to 0.14 fF/um, against layer averages of 0.16 to 0.19. The ten
endpoints outside 30 ps are of this kind: nine lane-to-fixup registers of
``u_fixup.span_tags`` and the output ``span_tags[115]``.

Global-route margin
-------------------

With no margin, the 200 worst endpoints of the release partition read 7.7 to
85.8 ps (median 20.4 ps) lower at global route than extracted, so global
route is pessimistic at every one of them. The margin must keep the least
pessimistic within 10 ps of optimism, so it must be at least
-7.7 - 10 = -17.7 ps, and a higher margin pushes the pessimistic tail further
out. The margin of -20 ps, derived on the layout of ``963bbb8`` (least
pessimistic endpoint 14.7 ps), puts the median at -0.4 ps and fails 13
endpoints; -17.7 ps fails 14. Each attempt's best margin, from its printed
differences, lay between -14.9 and -27.6 ps, so the sign held in every
layout. The flow guide (section Margins) gives the measured reasons.

Rerunning on a new block
------------------------

1. Build the block to its routed layout with the flow's current wire
   values, and run sign-off's ``parasitics`` and ``slack`` groups into
   ``build/signoff/NAME``. The checks read the SS SPEF and ``final.v`` there,
   the ECO stage's DEF and the global-route database.
2. Run ``make check-rc``. Point ``ENGINE_FINAL_DEF`` and ``ENGINE_SPEF_SS``
   at the new block, and ``RC_SETTINGS`` at its wire settings if they are
   not ``flow/layer_rc.tcl``. Every layer needs at least 50 um of wire.
3. If a layer misses, take the extracted averages that the check prints as
   the new values of ``set_layer_rc``, recompute the signal and clock values
   as length-weighted means, rebuild, and check again. Resistance should stay
   a few percent over the rules' value; capacitance follows the new block's
   density.
4. Run ``make check-correlation`` with ``ENGINE_GROUTE_DB``,
   ``ENGINE_FINAL_V``, ``ENGINE_SDC`` and ``CORRELATION_LEVEL`` set for the
   block. The global-route side loads the database and estimates its wires
   through the stage's own procedures, so it reads global route exactly as
   the stage does.
5. Set ``setup_margin_grt`` from the printed differences: at least the most
   optimistic difference at margin 0, less 10 ps, and a few ps above that.
   Where endpoints stay outside 30 ps, trace them as above before you widen
   anything else.

Attempts at the causes
----------------------

Release 1.1 attacked each of the three causes in the flow, rebuilt the
partition, and judged it with sign-off's parasitics. The run record
(Wire values and global-route correlation, section Attempts at the three
causes) gives each histogram and the five worst endpoints at both ends.

.. list-table::
   :header-rows: 1

   * - attempt
     - endpoints failing (margin -20 ps)
     - range (ps)
     - best margin (failing)
   * - release 1.0 flow
     - 13
     - -65.8 to +12.3
     - -20.0 (13)
   * - long nets kept on M4 to M6 (from 50 um; from 100 um)
     - 19; 14
     - -53.2 to +37.8; -67.5 to +12.5
     - -14.9 (11); -17.5 (12)
   * - wires cut by repeaters (over 60 um; over 100 um)
     - 18; 10
     - -106.1 to +8.3; -87.8 to +20.1
     - -27.6 (12); -19.9 (9)
   * - clock nets annotated with their own extraction
     - 43
     - -67.2 to +17.9
     - -15.4 (17)
   * - A5, release 1.2: budgets as numbers, nets under 20 um from placement,
       clock nets at the tree's spacing (margin -2 ps)
     - 7 (at -2 ps)
     - -41.8 to +10.7
     - -1.2 (1)

Keeping long nets on the upper layers cut the nets that detailed routing
lifts from 355 to 97 and narrowed their resistance error, but capacitance
still spread by about 30% either way, and the endpoints moved rather than
closed. Repeaters on long wires brought in other endpoints (a clock gate's
enable, an SRAM address). The clock's own extraction removed the trunk's
23 ps from the launch at the output ports, and the capture side moved by as
much. None of the attempts was taken into the flow.

Two measurements explain what remains. On identical parasitics the router's
timer reads every output port 26.3 ps worse than sign-off's timer: it counts
an output budget from its reference register's early latency with
reconvergence credit, where sign-off's timer takes the late latency. And
global route overstates nets under 20 um by 31% in capacitance (median),
from gcell centres, where the placement estimate comes within 7%. Timed in
sign-off's timer, the global-route parasitics of the release layout spread
over 60.9 ps, and over 45.3 ps with the short nets estimated from placement
(one endpoint failing at a margin of -10.4 ps). Built into the flow, short
nets from placement brought the spread from 78.1 to 67.3 ps and the best
margin to -13.3 ps, with 12 endpoints failing, 9 of them output ports, and
the fast corner's hold then took 1,792 more buffers at global route, which
put the partition at the top of its utilization band. It was not taken.

Release 1.2 put the three causes together in attempt A5 (commit
``907502d``). The stages behind the tree gave the router each port budget as
a number, the latency that sign-off's timer reads at its reference register,
in a mode for each corner. On identical parasitics the output ports then read
-1.18 to -0.83 ps from sign-off's own slacks, against -24.8 to -14.2 ps. Nets
under 20 um took the placement estimate, and clock nets their routes at the
capacitance of the tree's spacing (1.11 times the extracted value, against
1.39). The spread fell from 78.1 to 52.5 ps, and at the best margin of
-1.2 ps one endpoint still failed, the output ``span_tags[82]``, 43.8 ps
pessimistic: one net on its path reads 18.6 fF at global route and 13.1 fF
extracted. Taking the placement estimate for nets up to 40 or 80 um did not
help, since it misses the router's detours, and at 80 um the extracted worst
endpoint read 44 ps optimistic outside the 200 that the check compares. A5
also cost 1,258 more hold buffers at global route (56.4% utilization). It was
not taken into the flow.

Open
----

``check-correlation`` fails on the release layout. With the check reading
global route through the stage's own procedures, both corners loaded, 10 of
the 200 endpoints fail at the -20 ps margin (13 when it read the slow corner
alone). The best figure of the five attempts is A5's, one endpoint at its best
margin. What limits it is the spread of single nets' capacitance at global
route, up to about 40% on a few nets over 40 um whose guides run longer than
their routed wire. Hold at FF is +8.2 ps on the release partition, and the
ECO stage repairs a routed layout whose hold lies below 5 ps.
