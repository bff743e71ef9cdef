Wire values and global-route correlation
========================================

The partition was rebuilt at commit ``feacacc`` (``make eco-engine
THREADS=4 PNR_THREADS=4 ROUTE_THREADS=4``), signed off with ``--only
parasitics,slack`` (setup +130.0 ps, hold +5.3 ps, as recorded), and both own
checks failed as listed in the open items::

    M2        45821.0     70.60   46.23  -34.5%   0.1765  0.1845   +4.5%
    M4        79732.8     25.83   20.31  -21.4%   0.1736  0.1894   +9.1%
    200 endpoints: difference from -87.1 to -22.8 ps, mean -36.2 ps
    FAIL: 135 endpoints lie outside 30 ps or are over 10 ps optimistic

Diagnosis
---------

The RC check sourced the estimate file before it extracted, and the file's
via values reached the extractor, which adds a via's resistance to the wire
beside it. Its reference moved with the file under test: with the via values
set to 0 the same layout read M2 at 32.6 ohm/um, not 70.6. Measured without
vias, the platform's values were pessimistic, not optimistic (M2 +42%, M3 and
M4 about +10%).

The correlation differences were all negative, so global route was
pessimistic at every one of the 200 endpoints, not optimistic as the open
item said (span_tags[36] read 129.1 ps at global route and 192.1 ps
extracted). Splitting each path showed no part from the SRAMs' arcs, clock
and port-budget parts that mostly cancel, and wires overstated by the
estimate. Three flow causes were found: the platform's layer values, the
router's taut-path estimate (11% too much capacitance on long nets), and port
budgets picked before any wire, which had the flow read fast-corner hold at
cfg_wdata[9] as +7.9 ps where sign-off read -0.9 ps on an intermediate
layout.

Fix
---

The RC check extracts without via resistance and reads the estimate files
from ``RC_SETTINGS``. The flow reads calibrated M2 to M6 values, estimates
global routes from gcell centers, reads the constraints again once the wires
are known, and keeps a global-route margin of -20 ps. The layout built at
``963bbb8`` gave::

    M2        48146.3     32.43   32.50   +0.2%   0.1758  0.1744   -0.8%
    M5        73209.2     19.28   19.27   -0.1%   0.1714  0.1725   +0.7%
    CHECK-RC PASS
    200 endpoints: difference from -78.4 to +5.3 ps, mean -7.9 ps
    FAIL: 10 endpoints lie outside 30 ps or are over 10 ps optimistic

.. list-table::
   :header-rows: 1

   * - figure
     - before (``feacacc``)
     - after (``963bbb8``)
   * - worst layer difference, R
     - -34.5% (M2, reference with vias)
     - +0.2% (M2)
   * - worst layer difference, C
     - +9.1% (M4)
     - -0.8% (M2)
   * - global-route margin
     - 5 ps
     - -20 ps
   * - endpoints outside 30 ps
     - 135 of 200
     - 10 of 200
   * - most optimistic endpoint
     - -22.8 ps
     - +5.3 ps
   * - setup WNS at global route
     - +90.8 ps
     - +69.4 ps
   * - sign-off setup (SS)
     - +130.0 ps
     - +103.9 ps
   * - sign-off hold (FF)
     - +5.3 ps
     - +1.5 ps
   * - top, sign-off setup and hold
     - +186.4 ps, +7.9 ps
     - +127.5 ps, +9.1 ps

The top was rebuilt on the new partition views and timed with ``--only
parasitics,slack`` alone; both groups passed.

Open
----

``check-correlation`` still fails: nine lane-to-fixup registers of
``u_fixup.span_tags`` and the output ``span_tags[115]`` read 30.7 to 78.4 ps
lower at global route than extracted, because global route takes their long
wires on M2 and M3 and detailed routing lifts them to M4 and M5. Setup and
hold slack at sign-off fell, since global route no longer repairs against
overstated wires, and hold at FF keeps only 1.5 ps. The other sign-off groups
were not run on either level, so the full sign-off and the ``record`` check
(figures within 2% of the run table) are still to be rerun.

Further trials on the release layouts
-------------------------------------

``make check-correlation`` was run again on the build of the first release
run (``9918c5a``, whose partition equals release 1.0's), with the global-route
session changed by an extra estimate hook given in ``ESTIMATE_HOOKS`` (trials
only; nothing of them is in the flow):

.. list-table::
   :header-rows: 1

   * - global-route session
     - endpoints failing
     - range of differences
   * - as the flow (the release figure)
     - 13
     - -65.8 to +12.3 ps, mean -4.6 ps
   * - a gate's joined inputs timed one by one, as sign-off times them
     - 12
     - -55.5 to +12.3 ps, mean -3.6 ps
   * - the router's rule-based estimate, from the kit's extraction rules,
       in place of gcell centres
     - 78
     - -73.9 to +12.6 ps, mean -2.7 ps

Along the worst output path, ``span_tags[109]`` (-55.5 ps), two parts were
traced. The net from ``output274`` to ``rebuffer3854`` runs 73 um. It carries
13.5 fF at global route and 9.8 fF extracted, 0.185 against 0.134 fF/um,
because its extracted coupling is that of a sparse region. The clock reaches
the launching register 23.3 ps later at global route than extracted, since the
tree's upper nets carry up to 25% more capacitance there (the trunk's nets
are routed with double spacing). For the output ports, the capture side
counts from the mean clock arrival, and the trunk's overstatement does not
cancel. Neither part is a per-layer value or a single margin, so the item
stays open.

Attempts at the three causes (release 1.1)
------------------------------------------

Each attempt changed one thing in the partition's flow, rebuilt the partition
from its floorplan (``make eco-engine THREADS=8``, about two minutes), and was
judged on that layout with sign-off's SS parasitics (``signoff run
signoff/rxe_engine.toml --only parasitics`` into a folder of its own) and
``make check-correlation``. The starting point is the release 1.0 flow at
``d91b7f4``, whose rebuilt partition equals release 1.0's byte for byte. The
attempts lived on branches and none is in the flow.

The difference is the global-route slack, less the -20 ps margin, minus the
extracted slack; "raw" is the same without the margin. The best margin is
the one that leaves the fewest endpoints outside the check's bounds.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - failing
     - range (ps)
     - raw mean, median (ps)
     - best margin (failing)
     - global-route WNS, routed WNS and FF hold in the flow (ps)
   * - release 1.0
     - none
     - 13
     - -65.8 to +12.3
     - -24.6, -20.4
     - -20.0 (13)
     - +83.5; +106.4, +7.5
   * - A1
     - nets of 50 um (bounding box) and more kept on M4 to M6 at global
       and detailed route (1,759 nets)
     - 19
     - -53.2 to +37.8
     - -18.5, -16.0
     - -14.9 (11)
     - +83.3; +82.1, +12.3
   * - A1b
     - the same from 100 um
     - 14
     - -67.5 to +12.5
     - -23.9, -20.1
     - -17.5 (12)
     - +79.2; +95.4, +6.9
   * - A2
     - placement repair cuts wires over 60 um (1,289 long wires buffered)
     - 18
     - -106.1 to +8.3
     - -29.3, -26.5
     - -27.6 (12)
     - +88.5; not kept
   * - A2b
     - the same over 100 um (257 long wires)
     - 10
     - -87.8 to +20.1
     - -21.7, -19.8
     - -19.9 (9)
     - +85.3; +120.8, +8.2
   * - A3
     - the clock nets annotated with their own extraction from the routed
       layout at global route, the best that routing the tree first could
       give
     - 43
     - -67.2 to +17.9
     - -21.7, -16.7
     - -15.4 (17)
     - estimate only, same layout

Histograms of the 200 differences, 10-ps bins (lower edge), and the five
worst endpoints at each end::

    release 1.0  [-70]1 [-60]2 [-50]5 [-40]4 [-30]7 [-20]21 [-10]71 [0]88 [10]1
                 low  -65.8 u_fixup.span_tags[99]  -55.5 span_tags[109]  -51.5 span_tags[126]
                      -49.1 span_tags[50]  -48.6 span_tags[91]
                 high +12.3 u_fixup.span_tags[51]  +10.0 u_fixup.skid[13]  +9.7 u_fixup.skid[144]
                      +9.3 u_fixup.skid[146]  +9.2 u_fixup.span_tags[30]
    A1           [-60]2 [-40]5 [-30]3 [-20]5 [-10]38 [0]135 [10]11 [30]1
                 low  -53.2 span_tags[12]  -50.1 span_tags[91]  -39.0 span_tags[109]
                      -37.5 u_fixup.span_tags[55]  -35.7 u_fixup.span_tags[132]
                 high +37.8 span_tags[75]  +19.0 span_tags[10]  +15.0 u_fixup.span_tags[26]
                      +14.7 span_tags[141]  +13.7 u_fixup.span_buf[5]
    A1b          [-70]1 [-60]2 [-50]5 [-40]4 [-30]8 [-20]21 [-10]61 [0]96 [10]2
                 low  -67.5 span_tags[12]  -50.6 u_fixup.span_tags[99]  -50.3 span_tags[52]
                      -49.0 span_tags[100]  -43.7 span_tags[109]
                 high +12.5 u_fixup.span_tags[51]  +10.8 u_fixup.skid[94]  +9.9 u_fixup.skid[30]
                      +9.7 u_fixup.skid[13]  +9.7 u_fixup.skid[128]
    A2           [-110]1 [-70]2 [-60]3 [-50]3 [-40]9 [-30]3 [-20]27 [-10]134 [0]18
                 low  -106.1 u_lane3.u_tags.u_clock_gate.u_icg/ENA  -63.4 feed_credit[1]
                      -62.7 span_tags[105]  -57.6 u_fixup.span_tags[114]  -57.0 feed_credit[3]
                 high +8.3 u_fixup.span_tags[51]  +5.9 g_pair[1].u_pair.row_out
                      +2.4 u_fixup.skid[149]  +1.8 u_fixup.skid[156]  +1.1 u_fixup.span_error
    A2b          [-90]1 [-60]2 [-40]3 [-30]3 [-20]9 [-10]77 [0]101 [10]3 [20]1
                 low  -87.8 u_lane1.u_class.u_macro/addr_in[0]  -54.3 span_tags[138]
                      -51.7 span_tags[39]  -39.3 span_tags[100]  -37.1 span_tags[35]
                 high +20.1 u_fixup.s2_grant[3]  +19.2 u_fixup.s2_grant[0]
                      +17.8 u_fixup.s2_grant[2]  +10.1 u_fixup.span_tags[51]  +10.0 u_fixup.skid[27]
    A3           [-70]1 [-60]2 [-50]6 [-40]5 [-30]8 [-20]20 [-10]33 [0]96 [10]29
                 low  -67.2 u_fixup.span_tags[99]  -57.4 span_tags[109]  -52.8 span_tags[126]
                      -49.9 span_tags[91]  -48.0 span_tags[58]
                 high +17.9 u_fixup.span_tags[51]  +15.0 u_fixup.skid[144]
                      +14.5 u_fixup.skid[146]  +14.3 u_fixup.skid[94]  +13.6 u_fixup.skid[13]

Layer assignment (A1)
~~~~~~~~~~~~~~~~~~~~~

The guide layers and the routed layers of every signal net routed over
50 um were compared, with R and C of the global-route estimate against
sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - A1
   * - nets routed over 50 um
     - 2,213
     - 2,195
   * - share on M2 and M3, guides against routed (mean per net)
     - 32% against 20%
     - 17% against 9%
   * - nets lifted by detailed routing (M2 and M3 share down by over 30 points)
     - 355
     - 97
   * - R estimated over extracted, median (10th to 90th percentile)
     - 1.05 (0.85 to 1.26)
     - 1.04 (0.89 to 1.20)
   * - the same for the lifted nets
     - 1.23
     - 1.16
   * - C estimated over extracted, median (10th to 90th percentile)
     - 1.06 (0.86 to 1.36)
     - 1.01 (0.81 to 1.34)

On the release layout the lane-to-fixup net ``net2944`` on the path to
``u_fixup.span_tags[99]`` had 56% of its guides on M2 and M3 and 1% of its
74 um routed there, and its resistance read 2.03 times the extracted value.
The layer range brought guides and routes together, but the endpoints did not
follow: the spread of capacitance was unchanged, and new outliers came from
it. On ``span_tags[75]`` two nets of 65 and 67 um, held to M4 and M5, read
25 ps faster at global route than extracted.

Long nets (A2)
~~~~~~~~~~~~~~

The repair tool puts the delay-optimal repeater spacing of its buffers at
212 um on this kit (RSZ-0065). A first-order estimate from the SS Liberty
(BUFx4, 39 ps intrinsic delay, 1.63 ps/fF) and the calibrated M2 to M5 values
gives 120 to 160 um. The limits tried were 60 um, where a net's measured
capacitance spread of about 30% costs at most about 10 ps, and 100 um. Cutting
the wires shortened the estimated nets, but the buffers' own input slews
carried the error on, and nets that had not been among the 200 worst came in:
a clock gate's enable (-106.1 ps) and an SRAM address input (-87.8 ps).

Clock (A3)
~~~~~~~~~~

Global route puts 39% more capacitance (median) and 26% more resistance on
the clock nets than extraction, on the trunk's double-spaced nets and on
every other clock net alike, and the tree reads 23 to 29 ps late. With the
clock nets annotated with their own extraction, the launch clock of
``span_tags[109]`` reads 269.9 ps at global route and extracted, so the
trunk's 23 ps is gone at the output ports. The capture side moved by as much:
the router counts an output budget from its reference register's early
latency with reconvergence credit, and sign-off's timer from the late latency
without it. The overstated tree had made up most of that difference, so the
endpoints did not improve, and the optimistic end grew. Routing the tree
ahead of global route was not built into the flow for that reason.

What limits the correlation
---------------------------

Two measurements on the release 1.0 layout show what the attempts did not
reach.

The router's timer and sign-off's differ on output ports. On identical
parasitics (sign-off's SS SPEF read into both), the router reads every output
port 26.3 ps worse than sign-off's timer, and registers from -8.8 to +1.9 ps
(the 400 worst endpoints). The reason is the reference register of the
output budget, as above. No wire value or margin changes it.

Short nets carry most of the remaining spread. Global route overstates nets
under 20 um by 31% (median) in capacitance, from gcell centres, and every
path crosses several of them. The global-route estimates, written as a SPEF
by the router and timed in sign-off's timer, gave these raw differences:

.. list-table::
   :header-rows: 1

   * - global-route parasitics, timed in sign-off's timer
     - raw range (ps)
     - raw mean (ps)
     - spread (ps)
     - failing at the best margin
   * - the router's estimates
     - -66.7 to -5.8
     - -18.8
     - 60.9
     - 2 (at -15.7 ps)
   * - nets under 20 um (bounding box) from the placement estimate
     - -45.7 to -0.5
     - -13.0
     - 45.3
     - 1 (at -10.4 ps)
   * - nets under 20 um routed, from their extraction (the bound)
     - -40.2 to -3.8
     - -13.6
     - 36.5
     - 0 (at -13.7 ps)

The placement estimate of those nets came within 7% in capacitance (median),
against 31% from gcell centres. Timed in the router, with the same short-net
estimates read in as a SPEF, the register paths came within the bounds, and
13 endpoints still failed at the best margin (-15.3 ps), 15 of 17 at -10 ps
being output ports.

A fourth attempt built this into the flow: every global-route estimate, in
the stage and in the check, took nets whose pins lie within 20 um (27,908
nets) from the placement estimate, read over the routes' estimates as a SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 flow
     - short nets from placement
   * - failing at -20 ps
     - 13
     - 44
   * - raw range, mean (ps)
     - -85.8 to -7.7, -24.6
     - -70.7 to -3.4, -19.9
   * - spread (ps)
     - 78.1
     - 67.3
   * - best margin (failing; output ports among them at -10 ps)
     - -20.0 (13)
     - -13.3 (12; 9 of 12)
   * - cells and utilization after global route
     - 36,475, 55.9%
     - 38,267, 56.5%
   * - routed setup WNS and FF hold in the flow (ps)
     - +106.4, +7.5
     - +98.0, +12.4

Histogram at a margin of -20 ps and the five worst endpoints at each end::

    short nets   [-60]2 [-50]3 [-40]5 [-30]2 [-20]19 [-10]45 [0]90 [10]34
                 low  -50.7 u_fixup.span_tags[72]  -50.6 span_tags[91]  -48.2 span_tags[52]
                      -46.8 span_tags[35]  -41.9 span_tags[109]
                 high +16.6 span_tags[135]  +15.9 span_tags[141]  +13.9 span_tags[58]
                      +13.6 u_fixup.span_tags[138]  +13.6 u_fixup.span_tags[112]

The spread fell by 11 ps and the best margin moved to -13.3 ps, but the
output ports kept the check failing, and the fast corner's hold, read on the
lighter short nets, took 1,792 more hold buffers at global route, which put
the partition at the top of its utilization band (55.5 to 56.5%). The change
was not taken into the flow: it does not pass the check, and it would cost
area that the outline does not have. The output ports stay outside the
bounds until the router's reading of output budgets matches sign-off's.

Not run for the attempts: sign-off's ``slack`` group and every other check,
since no attempt was taken into the flow. The flow's own routed timing is in
the first table.

Fifth attempt: the three causes together (release 1.2)
-------------------------------------------------------

Attempt A5 (commit ``907502d``) put the three causes into the flow at once,
each at its cause, and was judged on a routed partition. It did not pass the
check, and commit ``699b023`` returned the stages to release 1.1's flow.

Port budgets as sign-off reads them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage behind the tree, and the check, wrote the constraints again with
each budget as a number (``flow/common/port_budgets.tcl``, generated files
``budgets/budgets_SS.sdc`` and ``budgets_FF.sdc`` in each stage folder). The
number is the latency that sign-off's timer reads at its reference register,
the register whose midway latency lies nearest the mean of all registers'
(macros and clock gates left out): the late latency for ``-max``, the early
one for ``-min``. A number holds at one corner only. With ``-min`` taken at
FF in a single mode, SS read input hold 110 ps too pessimistic (-67.0 ps),
which hold repair would have padded. Each corner therefore got a mode of its
own (``read_sdc -mode``, ``define_scene``), and repair ran on both modes.

Measured before any layout, with the stage's own procedures on sign-off's SS
and FF SPEF of the release partition, against sign-off's own slacks of the
release run:

.. list-table::
   :header-rows: 1

   * - endpoints
     - reference register (release 1.1 flow)
     - budgets as numbers (A5)
   * - 213 output ports, setup at SS
     - -24.8 to -14.2 ps (median -24.6)
     - -1.18 to -0.83 ps (median -1.00)
   * - 213 output ports, hold at FF
     - 
     - +0.01 to +0.22 ps
   * - the 351 register endpoints of the earlier 400-worst list, setup at SS
     - -8.85 to +0.26 ps
     - -8.85 to +1.03 ps

13,272 of 13,982 register endpoints read exactly as before, and the other 710,
709 of them launched from an input port, moved by +0.54 to +0.84 ps. The
1-ps aim for the output ports was missed by 0.18 ps. The cause is the choice
of register: 130 registers lie within 0.05 ps of the mean, and their late
latencies spread from 264.7 to 267.8 ps. The router's clock buffers differ
from sign-off's timer by up to 0.07 ps, so it took
``u_lane0.t_position[7]`` (late 264.96 ps) where sign-off took
``u_lane3.word_data[1][207]``.

Short nets and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every global-route estimate, in the stage and in the check, took nets whose
pins lie within 20 um from the placement estimate, and the clock nets from
their own global routes with every layer's capacitance scaled by 0.80, the
share that the tree's wider spacing leaves (extracted clock wires carry
0.139 fF/um against 0.173 fF/um for signal wires). Both were read over the
routes' estimates as SPEF subsets. On the attempt's routed layout the clock
nets' C then read 1.11 times the extracted value (median, 1.00 to 1.24 from
the 10th to the 90th percentile), against 1.39 on the release layout, and
their resistance 1.26 times, as before.

Margins
~~~~~~~

The setup margin at global route was derived from the first routed layout of
the attempt, whose best margin was -2.0 ps, and set to -2 ps. Global route
met setup by over 100 ps, so this margin moved no cell. The hold margin of
the global-route repair was derived from the FF hold differences between
global route and extraction on the same layout. On the 200 worst hold
endpoints global route read -2.6 to +1.4 ps from extraction (median 0.0),
and on the 1,000 worst -6.8 to +3.7 ps. The ECO's 5-ps target plus the 1.4 ps
gives 6.4 ps, taken as 7 ps.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 flow
     - A5 (``907502d``)
   * - failing at the margin taken (-20 ps and -2 ps)
     - 13 (10 with the check's new reading)
     - 7
   * - best margin (failing)
     - -20.0 (13)
     - -1.2 (1)
   * - raw range, mean, spread (ps)
     - -85.8 to -7.7, -24.6, 78.1
     - -43.8 to +8.7, -2.7, 52.5
   * - hold buffers at CTS and global route
     - 1,447 and 752
     - 1,517 and 2,010
   * - cells and utilization after global route
     - 36,475, 55.9%
     - 37,799, 56.4%
   * - routed cells and utilization
     - 36,475, 55.9%
     - 37,799, 56.4%
   * - global route setup WNS and FF hold (ps)
     - +83.5, +9.0
     - +101.6, +11.1
   * - routed setup WNS and FF hold in the flow (ps)
     - +106.4, +7.5
     - +98.8, +11.1
   * - detailed router's violations, overflow
     - 0, 5 one-track edges
     - 0, 3 one-track edges

Histogram at the margin taken (-2 ps) and the five worst endpoints at each
end::

    A5           [-50]1 [-30]1 [-20]8 [-10]90 [0]94 [10]6
                 low  -41.8 span_tags[82]  -23.6 u_fixup.s1_grant[2]  -17.5 cfg_wdata_q[24]
                      -16.8 u_fixup.span_tags[62]  -13.3 u_fixup.span_tags[17]
                 high +10.7 u_fixup.skid[23]  +10.6 u_fixup.skid[40]  +10.5 u_fixup.skid[42]
                      +10.5 u_fixup.skid[110]  +10.3 u_fixup.skid[120]

The spread fell from 78.1 to 52.5 ps and the mean from -24.6 to -2.7 ps. At
the best margin one endpoint still fails: ``span_tags[82]`` reads 43.8 ps
worse at global route than extracted. The buffer ``output388`` that drives
its port wire sees 18.6 fF at global route and 13.1 fF extracted, and the
two inverters after it add the rest. Its guides run longer than its routed
wire, as on the outliers of A1.

Variants of the same code, each a full run from placement to ECO:

.. list-table::
   :header-rows: 1

   * - nets from placement, hold margin
     - raw spread (ps)
     - best margin (failing)
     - note
   * - under 20 um, 8 ps
     - 62.9
     - -2.0 (3)
     - ``u_fixup.span_tags[62]``, ``[72]`` and ``span_tags[97]`` 36 to 55 ps
       pessimistic; their nets of 26 and 17 pins had guides of 136 and 101 um
       for 64 and 51 um routed
   * - under 40 um, 7 ps
     - 74.9
     - -2.0 (7)
     - three output ports 34 to 55 ps pessimistic
   * - under 80 um, 7 ps
     - 46.9
     - -1.1 (2)
     - the extracted worst endpoint, ``u_fixup.span_tags[96]`` (108.4 ps),
       read 44 ps optimistic at global route, outside its 200 worst

The placement estimate misses the detours of routing, so taking it for
longer nets hides optimistic endpoints outside the 200 that the check
compares. Gcell centres overstate nets with many pins or with long guides.
Neither estimate holds every path within the 40-ps window on this layout.

What limits it now is the spread of single nets' capacitance at global route,
about 40% either way on a few nets over 40 um. The attempt also cost 1,258 more hold buffers
and half a point of utilization, leaving the partition at 56.4%, within its
band of 55.5 to 56.5%.

Not run for A5: sign-off's ``slack`` group, the top and every other check,
since the attempt was not taken into the flow.
