Fiesole-RXE flow guide
======================

The Fiesole-RXE flow takes the RTL of a hardened block in ASAP7 to its
hand-off views through a chain of make targets. Each stage is one Tcl script
that reads the previous stage's database and writes its own, with its log
beside it. The flow builds the engine partition ``rxe_engine`` first, writes
its views, and then builds the top ``rxe_top`` around four copies of it.
This guide is written for you if you start the next block on this kit: it
tells you what each stage does, where each setting lives, and what to copy.

The tools' README names the tool that runs each step and holds every command
and option that belongs to one tool. The layout scripts keep to OpenROAD's
commands and variables. The timers of the own checks are OpenSTA and
OpenROAD.

Stages
------

Every stage writes into ``build/LEVEL/STAGE``, and for the 900-MHz grade
into ``build/900/LEVEL/STAGE`` (section Speed grades). ``build`` is a link to
a folder of your own outside the checkout.

.. list-table::
   :header-rows: 1

   * - stage
     - make target (partition, top)
     - script
     - writes
   * - technology set-up
     - ``kit``
     - ``flow/kit/build_kit.py``
     - ``build/kit``: Liberty, LEF and ``kit.tcl``
   * - synthesis
     - ``synth-engine``, ``synth-top``
     - ``tools/synth.tcl``
     - ``synth/synth.v``, ``summary.txt``, ``cells.txt``
   * - floorplan
     - ``floorplan-engine``, ``floorplan-top``
     - ``flow/engine/floorplan.tcl``, ``flow/top/floorplan.tcl``
     - ``floorplan/floorplan.odb``: outline, macros, taps, grid, pins
   * - scan swap
     - (with the floorplan)
     - ``flow/common/scan_stage.tcl``
     - ``scan/scan.odb``: every plain flop swapped for its scan twin
   * - placement
     - ``place-engine``, ``place-top``
     - ``flow/common/place_stage.tcl``
     - ``place/placed.odb``: chains stitched, cells and clock gates placed,
       large gates cloned, setup repaired
   * - clock tree
     - ``cts-engine``, ``cts-top``
     - ``flow/common/cts_stage.tcl``
     - ``cts/cts.odb``: trees through the clock gates, setup and hold repair
   * - global route
     - ``groute-engine``, ``groute-top``
     - ``flow/common/groute_stage.tcl``
     - ``groute/groute.odb`` and a congestion map
   * - detailed route
     - ``route-engine``, ``route-top``
     - ``flow/common/droute_stage.tcl``
     - ``route/route.odb``
   * - finish
     - ``finish-engine``, ``finish-top``
     - ``flow/common/finish_stage.tcl``
     - ``final/final.odb``, ``.def`` and ``.gds``, with fill
   * - ECO
     - ``eco-engine``, ``eco-top``
     - ``flow/common/eco_stage.tcl``
     - ``eco/eco.odb``, ``.def`` and ``.gds``: the layout that is signed off
   * - partition views
     - ``views-engine``
     - ``flow/engine/views_stage.tcl``
     - ``views/rxe_engine.lef`` and ``rxe_engine_SS.lib``, ``_TT``, ``_FF``,
       which the top is built with, timed on the partition's sign-off
       parasitics
   * - hand-off
     - ``handoff``
     - ``flow/handoff/views.tcl``, ``flow/handoff/gds.tcl``,
       ``flow/handoff/sdc.tcl``
     - ``build/handoff/LEVEL``: the views that chip integration receives

The stages of each level hang on each other through stamps. A stage's
``inputs.sha256`` lists the checksums of its inputs, and is rewritten only
when one of them changes, so a stage runs again for new contents and never
for a new date. The database of each stage goes with a DEF of the same
layout, which the pictures, the own checks and the sign-off read.

The ECO stage times the routed layout with the sign-off parasitics where a
sign-off run left them (``SIGNOFF_SPEF_ENGINE`` and ``SIGNOFF_SPEF_TOP``
name the folder), and otherwise with the flow's own extraction. It repairs
only what misses, and writes the layout unchanged when nothing does. It
counts and repairs the slews of the ``scan_en`` and ``test_mode`` nets with
their case analysis lifted, because sign-off checks the slews of those
constant nets in every mode while the flow's timer skips them. Slews are
repaired to 10% under their limit, since the wires of a new buffer are only
estimated until they are routed.

Release 1.4's functional ECO of the top, which added the counter clear, is
built at that release's own commit ("Fiesole-RXE releases", section Building
an earlier release), since the clear is now part of the RTL.

Pass the thread counts on every call, because other runs share the machine.
``THREADS`` sets synthesis and the equivalence check, ``PNR_THREADS`` the
layout stages, ``ROUTE_THREADS`` the detailed router, whose default is 8, and
``CHECK_THREADS`` the own checks. The partition's views need its sign-off
parasitics, so the partition's sign-off, or its ``parasitics`` group alone,
runs between its layout and the top's::

    make eco-engine THREADS=4 PNR_THREADS=4 ROUTE_THREADS=4
    signoff run signoff/rxe_engine.toml --only parasitics,slack -j 4
    make views-engine eco-top THREADS=4 PNR_THREADS=4 ROUTE_THREADS=4

Settings by stage
-----------------

A level's settings are Tcl variables in ``flow/engine/settings.tcl`` or
``flow/top/settings.tcl``, which every stage of that level sources. What is
the same for every level stands in ``flow/cells.tcl`` and
``flow/margins.tcl``, and what belongs to one tool stands in
``tools/hooks``.

.. list-table::
   :header-rows: 1

   * - stage
     - settings
     - file
   * - floorplan
     - ``target_utilization``, ``core_height``, ``core_space``,
       ``port_channel``, ``macro_halo``, ``beside_rules``, ``cell_growth``,
       ``hold_buffers_per_sram_input``; at the top ``centre_column``,
       ``partition_channel``, ``engine_gap``, ``feed_band``,
       ``template_shift``
     - level settings
   * - floorplan
     - macro orientations (``macro_rules``), ``tap_distance``, pin layers and
       sides (``pin_hor_layers``, ``pin_ver_layers``, ``pin_sides``,
       ``place_level_pins``), ``top_layer``, ``top_supply_layer``
     - level settings
   * - floorplan
     - the supply grid: layers, widths and pitches, and the top's bump model
       (``bump_pitch``, ``bump_offset``, ``bump_pad``)
     - the level's floorplan script, and the bump model in the top's settings
   * - floorplan (top)
     - the router's own settings for the top, kept in its database
     - ``tools/hooks/top_floorplan.tcl``
   * - scan
     - ``scan_chains``, ``synchronizer_pattern``; the scan twins and the
       lockup latch
     - level settings; ``flow/cells.tcl``
   * - placement
     - ``placement_density``, ``port_buffer``, ``setup_margin_place``
     - level settings; ``flow/margins.tcl``
   * - placement
     - ``clock_gate_fanout``
     - ``flow/cells.tcl``
   * - clock tree
     - tree buffers and root buffer, skew bound of 30 ps,
       ``setup_margin_cts``, ``hold_margin``
     - ``flow/cells.tcl``, ``flow/common/cts_stage.tcl``,
       ``flow/margins.tcl``
   * - global route
     - ``route_adjustments``, ``one_track_edges_allowed``,
       ``setup_margin_grt``; the floors below which the layout is not routed
       (setup -25 ps, hold -5 ps, over 1,000 overflowing edges)
     - level settings; ``flow/margins.tcl``;
       ``flow/common/groute_stage.tcl``
   * - detailed route and ECO
     - ``setup_margin_drt``, ``hold_margin``; fill cells
     - ``flow/margins.tcl``; ``flow/cells.tcl``
   * - every stage
     - cells that are never used, hold buffers
     - ``flow/cells.tcl``
   * - every stage
     - wire RC for estimates (per-layer values calibrated on the routed
       partition), the clock wires on M5, M8 and M9 resistance for extraction
     - ``flow/layer_rc.tcl``, ``flow/common/setup.tcl``,
       ``flow/common/route_common.tcl``
   * - hand-off
     - where the sign-off parasitics lie (``HANDOFF_SPEF_ENGINE``,
       ``HANDOFF_SPEF_TOP``)
     - ``flow/handoff.mk``

Constraints stand apart from the flow, one SDC for each level and mode in
``constraints/``. Every stage reads the function-mode SDC. After the clock
tree is built, the stages read it again with ``clock_tree_built`` set, so
that the port budgets count from the mean clock arrival at the registers.

Technology set-up
-----------------

``make kit`` runs ``flow/kit/build_kit.py`` on the ASAP7 platform of
OpenROAD-flow-scripts and writes ``build/kit``. It copies the cells' Liberty
for SS, TT and FF in LVT, RVT and SLVT, uncompressed, the SRAMs' single
timing views, the technology and cell LEF, and the platform's wire RC and
track files. It writes ``kit.tcl``, the lists that every script sources
(``kit_tech_lef``, ``kit_cell_lefs``, ``kit_macro_lefs``, ``kit_libs(CORNER)``
with LVT first and the SRAMs last, ``kit_rc_tcl``, ``kit_tracks_tcl``,
``kit_rcx_rules``, ``kit_layer_map`` and the cells' GDS).

The set-up only removes or tightens, and never loosens or adds. It removes
``DFFHQx4`` and ``DFFLQx4`` from every corner and Vt, because they are the only
flip-flops with a Q output. The scan flops have QN alone, so these two have no
scan twin, and a netlist that holds one cannot be put on a chain. The script
fails if it does not find both in every sequential library.

It also removes the condition ``(ENA) + (!ENA * SE)`` from the falling arc
from ``CLK`` to ``GCLK`` of every clock gate (``ICG*``). Where case analysis
holds a gate open, as ``test_mode`` does in scan shift, the timer otherwise
disables the gate's rising arc too, and the registers behind it lose their
clock. With the condition in place, 9,784 of the partition's 28,390 setup and hold
checks went untimed in shift mode. Sign-off's timer makes the same change, and
function mode times the same either way. The script fails unless every
clock gate has exactly one such arc. Every other file is an exact copy.

The technology LEF gives M8 and M9 no resistance. The flow sets them to the
extraction rules' 8.4e-3 and 8.9e-3 ohm per square before each extraction.

Cell lists
----------

``flow/cells.tcl`` is the one set of cell lists. Synthesis and every layout
stage source it, so a list changes everywhere at once.

.. list-table::
   :header-rows: 1

   * - list
     - cells
     - why
   * - ``dont_use_cells``
     - ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``, ``DFFL*``, ``DHL*``, ``DLL*``,
       flops in RVT and SLVT
     - The first two are the platform's rule against pin crowding. Scan
       flops come only from the swap and clock gates only from the RTL. The
       design has no falling edge and no latch, and every register is LVT.
   * - ``clock_buffers``, ``clock_root_buffer``, ``clock_inverters``
     - ``BUFx4`` to ``BUFx12f`` (root ``BUFx12f``), ``INVx4`` to ``INVx13``,
       all LVT
     - tree cells
   * - ``clock_gate_cell``, ``clock_gate_fanout``
     - ``ICGx1_ASAP7_75t_L``; 40
     - the RTL's clock gate wrapper; the most registers behind one gate
       before it is cloned (section Clock gates)
   * - ``hold_buffers``, ``hold_buffer``
     - ``HB1xp67`` to ``HB4xp67`` in RVT; ``BUFx2``
     - The delay cells are freed for hold repair alone. They are slower and
       leak less, so a short path needs fewer of them.
   * - ``tie_high``, ``tie_low``, ``tap_cell``
     - ``TIEHIx1``, ``TIELOx1``, ``TAPCELL``
     - 
   * - ``filler_cells``, ``decap_cells``, ``fill_cells``
     - ``FILLER`` and ``FILLERxp5``, ``DECAPx1`` to ``DECAPx10``, in all three
       Vt
     - Fill goes in after routing. These cells and the taps are the
       physical-only cells that the logical netlists leave out.
   * - ``scan_flop``, ``scan_flop_map``, ``lockup_latch``
     - ``SDFHx1`` to ``SDFHx3`` for ``DFFHQNx1`` to ``DFFHQNx3``; ``DLLx1``
     - the swap keeps each flop's drive and its stored polarity

Clock gates
-----------

The RTL instantiates every clock gate through ``rxe_clock_gate``, one
``ICGx1_ASAP7_75t_L`` each: one in front of each SRAM's clock, and one for
each group of registers that share a load enable. Synthesis keeps them, and
the layout stages handle them as follows.

#. After the last global placement, the placement stage moves every gate to
   the mean place of the clock pins that it drives, and an SRAM's gate to the
   macro's clock pin. A gate with more registers than ``clock_gate_fanout``
   (40, in ``flow/cells.tcl``) is cloned: its registers are halved along the
   longer side of their box until each group holds at most 40, and each
   group gets a copy of the gate on the same clock, enable and test enable,
   placed at the group's centre. Placement's repair then sees the enables'
   new loads, and the legalizer settles the gates with the other cells.
#. The tree stage builds the tree through the gates. The builder counts each
   gate's clock pin as a sink of the register tree and builds a tree below
   each gate's output, so that an SRAM is clocked through its gate and a
   buffer beside its pin, and its latency lies within about 10 ps of its
   registers'. A gate that the builder leaves driving its sinks directly
   gets a ``BUFx12f`` below it.

The placement stage also stitches each chain's band of flops group by group.
The chain follows the band's serpentine as before, but where it meets the
first flop of a gate's group it takes the whole group, in serpentine order,
before it goes on. A scan link between two gates' branches carries their
skew, which the hold repair pays for with delay cells. On the gated partition
of commit ``c0e2cde``, 4,680 of its 6,447 links crossed groups before this
ordering and 3,293 of them carried hold cells; with it 915 cross, and the
hold cells at global route fell from 4,388 to 1,732. Chain count and lengths
do not change.

The flow no longer takes the SRAM clock pins off the tree before it is
built. With a gate in front of each SRAM, the older flow took each macro's
pin off the gate's output, looked for a register leaf on that net after the
tree was built, found none and put the pin back on the gate, so each macro
was left on its ``ICGx1`` alone: 25 fF of clock pin, 153 ps of slew at TT and
a clock about 175 ps later than its registers', which hold repair answered
with 718 cells at the SRAM inputs (commit ``45557eb``, global route).

Fanout limit
~~~~~~~~~~~~

A clone must drive no more registers than one leaf of the tree, so that the
tree below it is a single leaf buffer. The gated registers then see a leaf's
slew like every other register, and the gate takes the place of a leaf's
parent, where its clock arrives as late as the tree allows and leaves its
enable the most time.

The builder aims its leaves at 37.5 ps at the registers, well inside the
clock slew target of 60 ps at TT, and in the partition's tree a leaf then
drives at most 46 registers. A gate's own output drives only the leaf buffer
below it (2.4 fF of ``BUFx12f`` input and a short wire), about 25 ps of slew
at TT, while an ``ICGx1`` reaches 60 ps at 7.7 fF, so the gate never binds
the slew. The limit is the largest leaf, 46, less a margin, because a group
split by location is less compact than a cluster that the builder draws
itself. On the placed partition of commit ``45557eb``, whose four tag-file
gates drive 576 registers each, the trees below the clones were:

.. list-table::
   :header-rows: 1

   * - limit
     - clones
     - clones with a second buffer level
     - clock buffers
   * - none
     - 4 gates of 576
     - 4
     - 214
   * - 64
     - 36 of 64
     - 36
     - 323
   * - 48
     - 48 of 48
     - 4
     - 258
   * - 40
     - 60 of 38 or 39
     - 0
     - 248
   * - 32
     - 72 of 32
     - 0
     - 272
   * - 16
     - 144 of 16
     - 0
     - 449

At 40 every clone had one leaf below it, with the fewest clock buffers of
the limits that achieve it. Derive the limit again for another kit or tree
buffer from the largest leaf that the builder draws.

Gating checks
~~~~~~~~~~~~~

The timer infers a setup and a hold check at each gate's enable from the
cell's Liberty. In function mode ``scan_en`` and ``test_mode`` are held at 0,
so the test enable is off and the checks are timed like any register input,
with the constraints' uncertainty and OCV. Each stage's log prints, after its
timing reports:

.. list-table::
   :header-rows: 1

   * - line
     - contents
   * - ``STAGE: N register clock gates, fanout min, median, max``
     - registers behind each gate, through the tree's buffers; likewise for
       the SRAM gates
   * - ``STAGE: worst gating setup slack at SS``
     - worst check at the gates' enables, with its path below
   * - ``STAGE: worst gating hold slack at FF``
     - likewise for hold
   * - ``STAGE: largest clock slew``
     - over every clock pin and over those behind gates, at the slow corner

The placement stage times one corner on ideal clocks, the tree stage and
global route time both on estimated wires, and the finish stage on the
extracted layout (``place.log``, ``cts.log``, ``groute.log``,
``finish.log``). The ECO stage prints the gates' checks on the routed
layout, and again after a repair.

Margins
-------

The constraints carry 35 ps of setup and 10 ps of hold uncertainty, 20 ps
more between the two clocks, and 5% OCV. On top of these, every repair keeps
a margin for what the later stages still lose, down to the sign-off timer.
The setup margins of placement and the clock tree are each the next stage's
margin plus what is lost between the two stages. The global-route margin is
the one that the correlation check applies, so that global-route slack less
the margin reads as the extracted slack. The routed stages' margin covers
what the flow's timing can read above sign-off's, and the hold margins what
hold loses after the last repair and in flat timing at the top. Whatever a
margin holds beyond its derivation is spare. The margins are set in
``flow/margins.tcl``.

The stage figures come from the release 1.2 run, ``make signoff`` on a clean
checkout of commit ``82bf84f``, whose figures were committed in ``f3dfa29``.
The partition's layout in that run equals that of releases 1.0 and 1.1 byte
for byte, and the top was laid out again on the partition's views timed with
sign-off's parasitics. Worst slack at SS, and hold at FF, as each stage
reported it:

.. list-table::
   :header-rows: 1

   * - stage
     - ``rxe_engine`` (ps)
     - ``rxe_top`` (ps)
   * - placement, setup
     - +166.7
     - +130.1
   * - clock tree, setup
     - +103.8
     - +105.2
   * - global route after repair, setup
     - +83.5
     - +74.0
   * - finish, extracted in the flow, setup
     - +106.4
     - +95.7
   * - sign-off, setup
     - +109.0
     - +113.4
   * - finish, extracted in the flow, hold
     - +7.5
     - +7.8
   * - sign-off, hold
     - +8.2
     - +7.5

The global-route figures come from the run record "Wire values and
global-route correlation", which holds the correlation figures of the release
layout (sections Attempts at the three causes, What limits the correlation,
and Fifth attempt).
Its figures for the release flow were measured on release 1.0's partition,
rebuilt at commit ``d91b7f4`` for the attempts, which equals the partition of
releases 1.1 and 1.2 byte for byte.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - derivation
   * - placement, setup (``setup_margin_place``)
     - 65 ps
     - The clock-tree margin plus the skew bound of 30 ps that the tree is
       built to, which placement does not see on ideal clocks:
       35 + 30 = 65 ps. In the release 1.2 run the worst slack fell 62.9 ps
       from placement to the tree in the partition, 32.9 ps more than this
       allows, and 24.9 ps at the top. The tree stage repairs to its own
       margin, and both levels came out of it far above 35 ps.
   * - clock tree, setup (``setup_margin_cts``)
     - 35 ps
     - At least the global-route margin plus what the worst slack loses from
       the tree to global route. In the release 1.2 run it lost 20.3 ps in
       the partition and 31.2 ps at the top, so the margin must be at least
       -20 + 31.2 = 11.2 ps. The other 23.8 ps are spare.
   * - global route, setup (``setup_margin_grt``)
     - -20 ps
     - The check allows global-route slack less the margin to lie at most
       30 ps below and 10 ps above the extracted slack, a window of 40 ps.
       With no margin, global route reads the 200 worst partition endpoints
       7.7 to 85.8 ps below their extracted slack, median 20.4 ps. That
       spread of 78.1 ps is wider than the window, so no margin brings every
       endpoint into it. The margin is the median rounded to 5 ps, -20 ps,
       which places the endpoints from 65.8 ps below to 12.3 ps above and
       leaves the fewest outside the window in the record (13). At -20 ps
       the release 1.2 run's check, which reads both corners, fails 10.
       Being negative, the margin lets global route end below zero slack,
       and routing gives the setup back: in the release 1.2 run the worst
       slack rose from global route to the flow's extraction by 22.9 ps
       (partition) and 21.7 ps (top).
   * - detailed route and ECO, setup (``setup_margin_drt``)
     - 25 ps
     - What the flow's routed timing can read above sign-off's. On identical
       parasitics the router's timer reads the 400 worst register endpoints
       from 8.8 ps below to 1.9 ps above sign-off's timer, and every output
       port 26.3 ps below. In the release 1.2 run the flow's extracted worst
       slack lay 2.6 ps (partition) and 17.7 ps (top) below sign-off's. The
       margin must be at least 1.9 ps, and the other 23.1 ps are spare.
   * - every repair, hold (``hold_margin``)
     - 10 ps
     - The ECO stage's hold target plus what hold loses from the last hold
       repair, at global route, to the routed layout. On the release
       partition the flow read hold at FF as +9.0 ps at global route and
       +7.5 ps once routed (the record's column "release 1.1 flow" in the
       results of attempt A5), 1.5 ps less, so the margin must be at least
       5 + 1.5 = 6.5 ps. The other 3.5 ps are spare.
   * - ECO, hold target (``hold_target_eco``)
     - 5 ps
     - What flat timing at the top takes from a partition's hold, which the
       partition's own sign-off judges alone. The release 1.2 run's flat
       timing passed, but no figure of it is recorded. In release 1.1's
       (``make check-flat`` in ``make signoff`` on a clean checkout of
       ``0fc4c73``, the same partition layout) the worst hold at FF was
       +6.7 ps against the partition's own +8.2 ps, at most 1.5 ps less. The
       target must be at least 1.5 ps, and the other 3.5 ps are spare.
   * - ECO, hold past the target (``hold_margin_eco``)
     - 2 ps
     - The ECO stage repairs only the endpoints under its target, each to the
       target plus this margin, which covers what hold loses from the
       router's estimate of a repaired net to its routed wire. On the 200
       worst hold endpoints global route read -2.6 to +1.4 ps from extraction
       (attempt A5 below), so at least 1.4 ps; 2 ps is that figure rounded
       up. The other endpoints meet the target already and get no cell.

None of these margins depends on the clock period. Each is an absolute
figure set by the differences between estimates and extraction, the tree's
skew and the difference between the two timers, and none of these scales
with the period. The 900-MHz grade therefore keeps the same values, and its
release 1.3 run bears them out. In the partition the worst slack fell 90.8 ps
from placement to the tree stage (62.9 ps at 800 MHz; the tree stage repairs
to its own margin) and rose 12.1 ps from the tree stage to global route; global route with its -20 ps margin read the 200
worst endpoints -51.3 to +8.8 ps from extraction (5 outside the window, all
output ports); the flow's extracted worst slack lay 5.4 ps below sign-off's
(+64.0 against +69.4 ps) and the top's 5.4 ps (+110.8 against +116.2 ps);
hold at FF fell 2.2 ps from global route to the routed layout (7.2 to 5.0
ps), within the 5 ps the hold margin leaves above the ECO target, and flat
timing read the top's hold at +8.5 ps, as its own sign-off did.

The global-route margin is negative because the estimates stay pessimistic,
for three measured reasons. Nets under 20 um get 31% more capacitance
(median) from gcell centres than extraction gives them, and every path
crosses several. Clock nets get 39% more capacitance and 26% more
resistance, which delays launch and capture alike on paths between
registers. And the router's timer reads every output port worse than
sign-off's timer on the same parasitics, by the 26.3 ps in the table above,
because it counts an output budget from the reference register's early
latency. Its size follows the median
difference of the release partition, and a new block needs it derived again
from its own printed differences, as the correlation record describes.

Attempt A5 of release 1.2 removed the first two reasons, and the margin
derived from its routed layout was then -2 ps. Its global-route hold margin
was derived the same way, from the fast corner's hold at global route
against extraction on one layout. On the 200 worst hold endpoints global
route read -2.6 to +1.4 ps from extraction, so a repair to the ECO stage's
5-ps target plus 1.4 ps, 7 ps in all, leaves every one of them at or above
the target once routed. The flow kept release 1.1's 10 ps, since A5 was not
taken (the Fiesole-RXE correlation record, section Attempts at the causes).

In the release 1.2 run neither level's hold lay below the ECO stage's 5-ps
target, so the ECO stage had no hold to repair. In the 900-MHz partition of
release 1.3 it read +4.97 ps, under the target by 0.03 ps, and the stage then
repaired every endpoint to the 10-ps margin with 1,200 hold cells (run record
"900-MHz grade: trial, hold-repair cells and closure"). From release 1.4 the
stage repairs only the endpoints under the target, to the target plus
``hold_margin_eco``: on the same partition it added one hold cell, and its
routed hold at FF read +8.4 ps.

Speed grades
------------

The block has two speed grades from one checkout: 800 MHz, the main product,
and 900 MHz. ``GRADE`` picks one (``make signoff`` is ``GRADE=800``;
``make signoff GRADE=900``). Each grade builds into a folder of its own
(``build`` and ``build/900``), so the two can stand side by side, and its
sign-off runs write ``build/signoff/rxe_engine`` and ``rxe_top`` or
``rxe_engine_900`` and ``rxe_top_900``.

.. list-table::
   :header-rows: 1

   * - grade
     - configurations
     - design files
     - build folder
   * - 800 MHz
     - ``signoff/rxe_engine.toml``, ``signoff/rxe_top.toml``
     - ``designs/rxe_engine.json``, ``design.json``
     - ``build``
   * - 900 MHz
     - ``signoff/rxe_engine_900.toml``, ``signoff/rxe_top_900.toml``
     - ``designs/rxe_engine_900.json``, ``designs/rxe_top_900.json``
     - ``build/900``

The constraints are the same files for both grades, one for each level and
mode. The grade's clock periods and port budgets come from one place: the
vars of each configuration's function mode (``CORE_PERIOD_PS``,
``AXIL_PERIOD_PS``, ``PARTITION_BUDGET_PS``, ``RECORD_IN_BUDGET_PS``,
``RECORD_OUT_BUDGET_PS``, ``AXIL_BUDGET_PS`` and ``SCAN_IDLE_BUDGET_PS``, in
whole picoseconds). Sign-off sets them when it reads an SDC. make reads them
from the grade's two configurations with ``flow/grade_vars.py`` and passes
them to every tool in its environment, and a stage whose inputs include them
runs again when one changes (``build/900/grade.vars``). A function-mode SDC
stops with an error when one is missing. The hand-off SDCs carry them as
numbers, and their check runs with the variables taken out of the
environment. Given copies of the 900-MHz partition's hand-off SDCs that read
the two values from the environment instead (``CHECK_SDC_DIR``), the check
failed both function-mode sessions with ``can't read
"::env(CORE_PERIOD_PS)": no such variable``.

The design file of each configuration gives the bench and the power run
their clock periods, so it must agree with the configuration's vars.
``flow/grade_vars.py`` compares them and stops make before any stage runs
when a period differs, or when the two levels of a grade give one name
different values. Pointing the 900-MHz partition's configuration at the
800-MHz design file stops it with::

    grade_vars: designs/rxe_engine.json: clk period 1.25 ns differs from CORE_PERIOD_PS = 1111 ps

The cell lists, the stage scripts and the margins are one set for both
grades (section Margins: none of the margins depends on the period). The
top's bump model is written by its floorplan stage for each grade
(``signoff/rxe_top.power.toml``, ``signoff/rxe_top_900.power.toml``); the two
are equal while the die is.

Views and hand-off
------------------

The top is built with the partition's views from ``make views-engine``: an
abstract LEF with every used layer blocked, and one Liberty model for each
corner. Each model is written in a session of its own, with only that
corner's Liberty loaded, from the SDC without ``set_driving_cell``. With
several corners loaded, a fast model takes slow clock-to-output times and
hides hold misses at the top, and a driving cell on the clock port can count
into every arc of a model.

The models are timed on the partition's sign-off parasitics
(``build/signoff/rxe_engine/parasitics``, or the folder that
``ENGINE_VIEW_SPEF`` names), with the inputs of a gate timed one by one as
sign-off times them. The stage fails if the parasitics are missing or older
than the partition's layout. The router's own extraction gives the nets a
median 12% more capacitance than sign-off's, and models written on it lay up
to 19.9 ps and 3.9 fF from the routed netlist, which the top read as up to
43.8 ps of slack at a partition pin. The views now equal the partition's
hand-off models apart from their header, and ``make check-model`` compares
both with the routed netlist.

``make handoff`` writes the views that chip integration receives, for both
levels, into ``build/handoff/rxe_top`` and ``build/handoff/rxe_engine``. It
needs the sign-off parasitics of each level and fails if they are missing or
older than the layout. Run the sign-off first, or point the make variables at
a run of its ``parasitics`` group::

    signoff run signoff/rxe_engine.toml --only parasitics,slack -j 4 --out build/signoff/handoff-rxe_engine
    signoff run signoff/rxe_top.toml --only parasitics,slack -j 4 --out build/signoff/handoff-rxe_top
    make handoff THREADS=4 PNR_THREADS=4 ROUTE_THREADS=4 \
      HANDOFF_SPEF_ENGINE=build/signoff/handoff-rxe_engine/parasitics \
      HANDOFF_SPEF_TOP=build/signoff/handoff-rxe_top/parasitics
    make check-model
    make check-handoff-sdc \
      HANDOFF_SPEF_ENGINE=build/signoff/handoff-rxe_engine/parasitics \
      HANDOFF_SPEF_TOP=build/signoff/handoff-rxe_top/parasitics

The hand-off models are written like the partition's views, but on the
sign-off parasitics, with the partition's views of the same corner inside
the top, and with the inputs of a gate that carry one signal timed one by
one, as the sign-off timer times them (a hook in ``tools/hooks``). The
router's default times them as switching together, which made one hold of
the top's SS model 5.9 ps pessimistic against the routed netlist
(``runs/model_check.rst``). The layout stages keep that default, which is
the more pessimistic for hold. The GDS is streamed from the ECO stage's DEF with the cells' GDS,
the partitions' hand-off GDS and an abstract cell for each SRAM, written from
its LEF, since the kit has no SRAM layout. The merge brings each cell that
the top shares with a partition in twice, so the flow proves each copy equal
to its original and folds it back. The integration notes list the views and
what the chip must do with them.

The hand-off SDCs stand alone. ``flow/handoff/sdc.tcl`` reads a level's
ECO DEF with one corner's Liberty and the sign-off parasitics in an OpenROAD
session of its own, sources the mode's SDC from ``constraints/`` as sign-off
does, and writes it out again with each ``at_mean_arrival`` call replaced by
the clock and reference register that the call returned, and with the
clocks propagated. That makes one SDC for each level, mode and corner
(``LEVEL_CORNER.MODE.sdc``), twelve sessions in all, about 70 s each for the
partition and 105 s for the top. The script fails on any other use of the
procedure file, so a new SDC must take its budgets through a variable set
from ``at_mean_arrival``, as the committed ones do.

``make check-model`` compares the top's models with its routed netlist at the
ports (the integration notes give its figures). ``make check-handoff-sdc``
times each hand-off SDC at SS and FF with only the hand-off netlist, SPEF and
Liberty, and compares the worst slack and each endpoint's slack with the
sign-off run that the parasitics came from (``report.json`` and the timing
tables beside ``HANDOFF_SPEF_ENGINE`` and ``HANDOFF_SPEF_TOP``), within 1 ps.
It runs ``CHECK_THREADS`` sessions at a time, one thread each, in about two
minutes for both levels. ``CHECK_SDC_DIR`` takes the SDCs from another
folder. Run both after every change to a layout or the constraints.

Starting a new block
--------------------

#. Make ``build`` a link to a folder of your own and run ``make kit``. Keep
   the set-up as it is unless the new block needs another cell removed, and
   then remove it in ``flow/kit/build_kit.py``, with the reason beside it.
#. Write the block's SDC for each mode in ``constraints/``, with its port
   budgets counted from the mean clock arrival, and its design description
   and sign-off configuration.
#. Synthesize with the ``synthesize`` macro of the tools' make include, and
   read ``summary.txt`` for cells, flops and area before you size the
   outline.
#. Copy ``flow/engine/settings.tcl`` (a block with SRAMs and its pins on one
   edge) or ``flow/top/settings.tcl`` (a block with partitions and bumps) to
   ``flow/NEW/settings.tcl``, and set ``level``, the outline, the pin sides
   and layers, and the scan chains. Copy the matching floorplan script and
   change its macro placement and its grid.
#. Add the level's rules to ``flow/pnr.mk`` and one ``route_level`` line to
   ``flow/route.mk``. The stage scripts in ``flow/common`` serve every level
   unchanged.
#. Run the stages one at a time at first. After placement, run
   ``check-placed-engine`` (or its copy for the new level) and ``early``, and after global route read the
   congestion map before you go on.
#. Keep the margins of ``flow/margins.tcl`` until the block's own
   correlation between global route and the extracted layout is measured, as
   the correlation record does for this block.
#. For a partition, add a views stage like ``views-engine``. For the hand-off,
   add one ``handoff_level`` line to ``flow/handoff.mk``.
