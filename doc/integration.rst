Fiesole-RXE integration notes
=============================

Fiesole-RXE is delivered as one hardened block, ``rxe_top``, built in ASAP7
in two speed grades: 800 MHz, the main product, and 900 MHz, for DDR5-7200
channels (section Views by speed grade). The block contains four placed
copies of its own engine partition, ``rxe_engine``, which you do not handle
separately. The top holds five SRAMs of the kit and each partition nine. This
page tells you what you receive, how the block meets the chip at its edges,
and what the chip around it must provide.

The figures on this page are release 1.5's. They come from its release run,
``make signoff SIGNOFF_FLAGS=--record`` and
``make signoff GRADE=900 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``d14e2cf`` with ``build/`` empty, and from ``make power-idle`` on
the same build. The run's figures were committed in ``166592f``, and the
release commit is ``5178e45`` ("Fiesole-RXE releases", section Release 1.5).
"The release 1.5 run" below means that run. A figure of an earlier release
names its release. Unless a figure names the 900-MHz grade, it is the
800-MHz grade's.

Both levels of both grades gave SIGNOFF PASS (setup +112.7 ps at SS and hold
+4.0 ps at FF for the top at 800 MHz, +109.3 ps and +6.0 ps at 900 MHz), the
views were written from the sign-off parasitics, and the project's own checks
ran on them. The model checks passed (section Port budgets). One own check
failed at each grade: the partition's global-route correlation, which
concerns the flow and not the views. The top's test-mode equivalence passed
in its two-proof form (section What the block's sign-off did not check).

Delivered views
---------------

``make handoff`` writes the views into ``build/handoff/rxe_top``, and the same
set for the partition into ``build/handoff/rxe_engine``. ``make signoff``
also runs it, after the sign-off of both levels. The README gives the
commands.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rxe_top.gds``
     - the layout, with the cells' layouts, the four partitions' own layouts
       and an abstract cell for each SRAM
   * - ``rxe_top.lef``
     - abstract: outline, signal pins, supply pins on M9, and every layer in
       use blocked over the whole block
   * - ``rxe_top_SS.lib``, ``rxe_top_TT.lib``, ``rxe_top_FF.lib``
     - timing models, marked as estimates in their header and their
       ``comment`` attribute
   * - ``rxe_top.v``
     - the final netlist without physical-only cells (taps, filler, decap),
       for timing and simulation
   * - ``rxe_top.physical.v``
     - the final netlist with every cell and the supply connections, for LVS
   * - ``rxe_top_SS.spef``, ``rxe_top_TT.spef``, ``rxe_top_FF.spef``
     - parasitics of the sign-off extraction, the same file under three
       names, since one set of RC rules serves every corner
   * - ``rxe_top_SS.func.sdc``, ``rxe_top_SS.shift.sdc``, and the same
       pair for TT and FF
     - the constraints of function and scan shift mode at each corner, with
       every port budget counted from a register of the block (section
       Timing the block with its SDCs)
   * - ``manifest.txt``
     - the checksum of each file and the commit that wrote them

The manifests of the release 1.5 run name commit ``d14e2cf`` and their
grade. The recording sign-off had already written its figures to its table
(``runs/signoff.csv``) in the same checkout, so the manifests mark the views
as written with changes. The table was committed after the run, in
``166592f``.

Views by speed grade
~~~~~~~~~~~~~~~~~~~~

The block comes in two speed grades from one checkout, and each has its own
set of views. Use the views of one grade together, never mixed. The top
that you receive is ``rxe_top``, whose RTL holds the clearable event
counters (interface, section Registers).

.. list-table::
   :header-rows: 1

   * - grade
     - top
     - partition
     - written by
     - clocks and port budgets in its SDCs
   * - 800 MHz, the main product
     - ``build/handoff/rxe_top``
     - ``build/handoff/rxe_engine``
     - ``make handoff``
     - ``core_clk`` 1,250 ps, ``axil_clk`` 2,500 ps; 500, 550 and 1,000 ps
   * - 900 MHz, for DDR5-7200 channels
     - ``build/900/handoff/rxe_top``
     - ``build/900/handoff/rxe_engine``
     - ``make handoff GRADE=900``
     - ``core_clk`` 1,111 ps, ``axil_clk`` 2,222 ps; 444, 489 and 889 ps

Each manifest names its grade and commit. The two grades share the RTL and
the floorplan scripts, but not the layouts: each grade is placed, routed and
signed off on its own, so a GDS, LEF, netlist, SPEF or Liberty model of one
grade does not describe the other. The grades' partitions differ in width,
so their dies and pin places differ too (section Outline and pins). The
function-mode SDCs give the grade's periods and budgets as numbers in
variables at their head (``CORE_PERIOD_PS`` and the rest).

The SRAMs have no layout in the kit. Each SRAM cell in the GDS holds only its
outline (layer 235/0), its pin shapes (datatype 251 on the metal layers) and
their labels, taken from its LEF. Replace the cells ``fakeram_256x128``,
``fakeram7_64x256`` and ``fakeram7_64x21`` by name with the supplier's
layouts before chip DRC and LVS. The partitions are complete in the GDS down
to their SRAM cells.

Each model was written in a session of its own at its corner, on the sign-off
parasitics, from the function-mode SDC without ``set_driving_cell``. The
partition models inside the top's models are the partition's views of the
same corner.

Release 1.5 has no ECO'd top. In release 1.4 the counter clear was a
functional ECO of the routed top, so its views of the top with the clear
stand in ``rxe_top_eco``, and its ``rxe_top`` lacks the clear. Only that
release's commit builds them ("Fiesole-RXE releases", section Building an
earlier release).

Outline and pins
----------------

The block is 459.648 by 238.41 um at 800 MHz and 460.404 by 238.41 um at
900 MHz. Signal pins lie on four edges, each interface on one edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - place along the edge
   * - west
     - ``rec_in_*``: 163 pins (``rec_in_data`` 72 on M4 and 56 on M6, or 76
       and 52 at 900 MHz)
     - M4 and M6
     - y = 114.3 to 124.2 um, in the channel between ``u_engine0`` and
       ``u_engine1``
   * - east
     - ``rec_out_*``: 165 pins (``rec_out_data`` 70 on M4 and 58 on M6, or
       75 and 53 at 900 MHz)
     - M4 and M6
     - y = 114.3 to 124.2 um, in the channel between ``u_engine2`` and
       ``u_engine3``
   * - north
     - ``s_axil_*`` (112 pins), ``clk``, ``axil_aclk``, ``rst_n``,
       ``axil_aresetn``
     - M5 and M7 (``clk`` on M7 and the other three on M5, or
       ``axil_aresetn`` on M7 and the other three on M5 at 900 MHz)
     - x = 212.5 to 247.1 um, over the centre column (212.9 to 247.5 um at
       900 MHz)
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` (42 pins)
     - M5 and M7
     - x = 212.5 to 247.1 um, over the centre column (212.9 to 247.5 um at
       900 MHz)

Signals inside the block use M2 to M7. M8 and M9 carry power only. The LEF
blocks M1 to M9 over the whole outline, so the chip routes no signal across
the block. ``VDD`` and ``VSS`` are pins on the block's M9 straps (see section
Power).

Clocks
------

``clk`` (``core_clk``, 1.25 ns) and ``axil_aclk`` (``axil_clk``, 2.5 ns) must
come from one source. ``axil_aclk`` is the core clock divided by two, and
both clocks are defined with their rising edge at time 0 at the block's
ports: each rising edge of ``axil_aclk`` coincides with every other rising
edge of ``clk``. The block times the paths between the two clocks as ordinary
single-cycle paths. On these paths it allows 20 ps for the two clock ports to
stand apart, on top of the required uncertainty, so setup is checked with
55 ps and hold with 30 ps instead of 35 ps and 10 ps. Your clock trees must
keep the arrival at ``clk`` and at ``axil_aclk`` within 20 ps of each other at
every corner. A larger skew shows as a setup or hold miss inside the block
that the block's models cannot show to your timing run.

The block's own trees take these delays from each clock port to the
registers for a rising edge, as the models of the release 1.5 run give them
(``min_clock_tree_path`` and ``max_clock_tree_path`` at a 0-ps slew on the
clock port):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (ps)
     - ``axil_aclk`` (ps)
     - ``clk`` at 900 MHz (ps)
     - ``axil_aclk`` at 900 MHz (ps)
   * - SS
     - 264.9 to 329.6
     - 341.9 to 367.2
     - 277.4 to 337.5
     - 362.2 to 381.3
   * - TT
     - 202.3 to 244.6
     - 256.5 to 273.9
     - 213.3 to 252.9
     - 272.3 to 286.5
   * - FF
     - 166.7 to 199.1
     - 208.1 to 221.4
     - 175.5 to 207.4
     - 220.8 to 232.5

The slowest clock transition at a register of the top is 35.8 ps at TT
(36.2 ps at 900 MHz), and in the partition 29.9 ps (28.4 ps), against
sign-off's limit of 60 ps.

In scan shift both clocks run at 10 ns and still rise together. No other
clock enters the block.

Resets
------

``rst_n`` and ``axil_aresetn`` are asynchronous, active low, and may be
asserted and released at any time and in any order. Each goes through a
two-flop synchronizer on its own clock, and then through a chain of
registers that closes the ports before the logic behind them enters reset
(the plan, section Clocks and resets). Assert both at power-up while both
clocks run, and hold each low for at least four cycles of its clock.

The path from each reset port to its synchronizer is bounded to 1,000 ps, so
that both stages see the reset assert together. Route each reset so that it
arrives within the same cycle at every corner. Hold is not checked on either
reset, and neither is timed against a clock.

The record source and the record sink must be reset with ``rst_n``. A core
reset drops every record in the block, including one that was partly received
or partly sent, so both streams restart at a record boundary after the reset.
A source that keeps the rest of an interrupted record and sends it after the
reset would start a new record with the wrong bytes under a valid row index.

An AXI4-Lite reset alone does not disturb the record streams. It clears
``ENABLE``, so software must set ``ENABLE`` again before new records are
accepted. After a core reset, software should wait until ``STATUS.CORE_RESET``
reads 0 before it accesses a counter or starts a table command.

Port budgets
------------

A budget is the time that the chip may use outside the block, counted from the
mean clock arrival at the block's port registers. In the release 1.5 run
every port register's clock arrived within 14.4 ps of that mean for ``clk``
and within 2.6 ps for ``axil_aclk``, at every corner of both grades. The
block's timing assumes that a ``BUFx4_ASAP7_75t_L`` drives every input,
clocks included, and that every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block in function mode (input and output)
     - at 900 MHz
   * - ``rec_in_*``, ``rec_in_ready``
     - ``clk``
     - 500 ps
     - 444 ps
   * - ``rec_out_*``, ``rec_out_ready``
     - ``clk``
     - 550 ps
     - 489 ps
   * - ``s_axil_*``
     - ``axil_aclk``
     - 1,000 ps
     - 889 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 625 ps (the chains are idle)
     - 556 ps
   * - ``rst_n``, ``axil_aresetn``
     - none
     - at most 1,000 ps from the port to the synchronizer
     - the same
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - the same

The minimum delay outside the block is 0 on every port. In scan shift every
port has half the 10-ns period, 5,000 ps, outside the block.

Every output port is driven from a register. Every input port is captured in
a register, with three exceptions that act in the cycle of the transfer,
because a valid and ready source must see the ready of that cycle:

* ``rec_out_ready`` drives only the load enables of the block's output
  register and of its packer, so its budget covers a short path inside the
  block;
* ``s_axil_bready`` and ``s_axil_rready`` reach the ``s_axil_bvalid`` and
  ``s_axil_rvalid`` registers through one gate each.

``rec_in_ready`` is computed from registers only. It assumes the worst case
for the beat that may arrive in the current cycle, so it can fall one cycle
early and you may see it low for a cycle while the block still has room.

The models agree with the routed netlist at the ports. ``make check-model``
compares, for every port and pair of clocks, setup and hold slack from the
netlist with its sign-off parasitics and from the model, under the SDC
without driving cells, as the models were written. In the release 1.5 run it
gave these largest differences:

.. list-table::
   :header-rows: 1

   * - grade
     - corner
     - setup
     - hold
     - with the SDC's ``BUFx4`` driving the inputs (not judged)
   * - 800 MHz
     - SS
     - 0.9 ps
     - 0.7 ps
     - setup 16.1 ps pessimistic, hold 13.3 ps optimistic
   * - 800 MHz
     - TT
     - 0.8 ps
     - 0.6 ps
     - setup 12.1 ps pessimistic, hold 11.0 ps optimistic
   * - 800 MHz
     - FF
     - 0.7 ps
     - 0.3 ps
     - setup 9.2 ps pessimistic, hold 8.4 ps optimistic
   * - 900 MHz
     - SS
     - 1.0 ps
     - 0.8 ps
     - setup 16.2 ps pessimistic, hold 13.1 ps optimistic
   * - 900 MHz
     - TT
     - 0.8 ps
     - 0.6 ps
     - setup 12.5 ps pessimistic, hold 11.1 ps optimistic
   * - 900 MHz
     - FF
     - 0.7 ps
     - 0.4 ps
     - setup 9.4 ps pessimistic, hold 8.7 ps optimistic

The check passes: every port agrees within 1.0 ps, against the limit of
5 ps. It also compares the capacitance of each input pin in the model with
the load on the netlist's port, within 0.1 fF, and the top's 260 input pins
agree within 0.0001 fF at both grades. The models are written with the
inputs of a gate that carry one signal timed one by one, as the sign-off
timer times them. Written the router's default way, they read the hold of
``s_axil_bready`` 5.9 ps pessimistic at SS in the first release run of
release 1.0 (``9918c5a``).

With a driving cell on the inputs, the model is optimistic for hold on the
inputs whose first cell stands far from the pin. At FF it is up to 8.4 ps at
``rec_in_data[127]`` (8.7 ps at ``rec_in_data[107]`` at 900 MHz), and at SS
up to 13.3 ps at ``rec_in_data[66]`` (13.1 ps at ``rec_in_data[33]``). Most
of the ports more than 5 ps off are bits of ``rec_in_data`` and
``rec_in_row``, and a few are ``rec_in_last``, ``rec_in_valid`` and bits of
``rec_in_keep``, ``s_axil_araddr``, ``s_axil_awaddr``, ``s_axil_wdata``,
``s_axil_wstrb`` and ``scan_in``. The model holds each pin's load as one
capacitance, while the routed netlist sees the driver's resistance working
into the wire. Keep 9 ps of hold margin on the inputs of the west, north and
south edges beyond what the models show at FF, or time the block at its
netlist with the delivered SPEF.

Timing the block with its SDCs
------------------------------

Each SDC holds one mode at one corner and sources nothing. Sign-off counts a
port budget from the mean clock arrival at the block's registers, and the
SDC gives that arrival as the register nearest the mean: every
``set_input_delay`` and ``set_output_delay`` names it as its
``-reference_pin``, and the comment above it gives the mean. The register
differs by corner, so read the SDC of the corner that you time. Both modes
take the same registers at the top. In the release 1.5 run they were:

.. list-table::
   :header-rows: 1

   * - grade and corner
     - ``core_clk`` register (mean arrival)
     - ``axil_clk`` register (mean arrival)
   * - 800 MHz, SS
     - ``u_subst.u_setup.s3_row[9]$_DFFE_PP_`` (351.8 ps)
     - ``u_csr.w_data[23]$_DFFE_PP_`` (381.7 ps)
   * - 800 MHz, TT
     - ``u_subst.u_setup.queue_entry0[75]$_DFFE_PP_`` (257.5 ps)
     - ``u_csr.g_data_word[2].g_data_byte[3].stored[7]$_DFF_P_`` (283.5 ps)
   * - 800 MHz, FF
     - ``u_distributor.wr_data[31]$_DFF_P_`` (204.6 ps)
     - ``u_csr.g_data_word[4].g_data_byte[1].stored[1]$_DFF_P_`` (227.9 ps)
   * - 900 MHz, SS
     - ``u_feed.g_queue[16].stored_last_count[0]$_DFF_P_`` (364.1 ps)
     - ``u_csr.g_data_word[3].g_data_byte[2].stored[0]$_DFF_P_`` (401.7 ps)
   * - 900 MHz, TT
     - ``u_distributor.gen_info[26].stored_row[4]$_DFF_P_`` (266.9 ps)
     - ``u_csr.g_data_word[5].g_data_byte[2].stored[6]$_DFF_P_`` (298.8 ps)
   * - 900 MHz, FF
     - ``u_feed.g_queue[12].stored_words[0]$_DFF_P_`` (212.2 ps)
     - ``u_csr.g_data_word[0].g_data_byte[1].stored[6]$_DFF_P_`` (239.9 ps)

To time the block alone as sign-off timed it, read the kit's Liberty of one
corner with the SRAM views and the partition's hand-off models
(``rxe_engine_SS.lib`` for SS), then ``rxe_top.v``, the SDC and the SPEF of
that corner. The SDC propagates the clocks. If the block sits in a larger
netlist, put its instance path in front of each reference register.

Time scan shift only with the clock gates' Liberty mended. In the kit's
``ICG`` cells the falling arc from ``CLK`` to ``GCLK`` has the condition
``(ENA) + (!ENA * SE)``. In shift ``test_mode`` holds every gate open, and
OpenSTA then passes no rising edge through the gate either, so the
registers behind it have no clock. With the kit's file as shipped, 9,784 of
the partition's 28,390 setup and hold checks on release 1.0's layouts were
untimed in shift mode.
Remove that condition from your copy, as the project's technology set-up
does and as sign-off does for its own timer. Function mode times the same
either way.

``make check-handoff-sdc`` reads each SDC of both levels at SS, TT and FF in a
timer session of its own, with nothing but the files above, and fails when
the worst setup or hold slack differs from the sign-off figure of that mode
and corner by more than 1 ps, or when any endpoint's slack differs from
sign-off's by more than 1 ps. It reports the endpoints whose path meets a
partition pin without judging them, because sign-off timed the top with the
partition's views from the flow (section Engine partition). In the release
1.5 run, with the SDCs that ``make handoff`` wrote from its layouts, every
worst slack timed alone equalled the sign-off figure (setup and hold, ps):

.. list-table::
   :header-rows: 1

   * - grade
     - level
     - mode
     - SS
     - TT
     - FF
   * - 800 MHz
     - ``rxe_top``
     - function
     - +112.7, +25.4
     - +332.5, +14.4
     - +391.3, +4.0
   * - 800 MHz
     - ``rxe_top``
     - scan shift
     - +910.9, +25.4
     - +937.3, +14.4
     - +953.8, +4.0
   * - 800 MHz
     - ``rxe_engine``
     - function
     - +195.0, +28.2
     - +273.5, +15.6
     - +313.1, +6.4
   * - 800 MHz
     - ``rxe_engine``
     - scan shift
     - +3,695.0, +28.2
     - +3,773.5, +15.6
     - +3,813.1, +6.4
   * - 900 MHz
     - ``rxe_top``
     - function
     - +109.3, +27.1
     - +269.4, +15.4
     - +332.1, +6.0
   * - 900 MHz
     - ``rxe_top``
     - scan shift
     - +902.4, +27.1
     - +930.5, +15.4
     - +948.7, +6.0
   * - 900 MHz
     - ``rxe_engine``
     - function
     - +102.2, +28.7
     - +195.0, +15.8
     - +243.0, +8.1
   * - 900 MHz
     - ``rxe_engine``
     - scan shift
     - +3,658.2, +28.7
     - +3,751.0, +15.8
     - +3,799.0, +8.1

Every judged endpoint had the sign-off slack to within 0.01 ps: all 28,736
in the partition, and 43,609 to 43,648 at the top, by grade and corner. The
2,150 to 2,189 endpoints whose path meets a partition pin lay within
0.05 ps of sign-off's, because the flow's views of the partition, with which the
top was built and signed off, are written from the partition's sign-off
parasitics and equal its hand-off models.

AXI4-Lite
---------

The slave is AXI4-Lite with a 12-bit address and 32-bit data. These details
matter to the interconnect in front of it:

* ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are one-cycle
  offers. While the slave is idle, each is high in one ``axil_aclk`` cycle of
  two, and its channel's inputs go straight into registers when it is high.
  A master must hold valid, as the protocol requires, until it meets a ready.
* The slave takes one write and one read at a time. The write channels stay
  closed while a write response is pending and while a table command runs,
  also one that an AXI4-Lite reset left running, so a write can wait a few
  dozen core cycles for its channels. The read channel stays closed while a
  read response is pending. Reads are served while a table command runs.
* The response to a register write or read is valid two ``axil_aclk``
  cycles after the cycle of the later of its address and data transfers. A
  write to ``TABLE_COMMAND`` that starts a command is answered when the
  command ends, which takes up to a few dozen core cycles.
* Address bits ``[1:0]``, ``s_axil_awprot`` and ``s_axil_arprot`` are
  ignored.
* Responses are OKAY or SLVERR, never EXOKAY or DECERR. The interface
  specification gives each case of SLVERR in sections Register map, Table
  commands and Requests that meet.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``, at 0.70 V
nominal (0.63 V at SS and 0.77 V at FF). Its grid has M1 and M2 rails, M5,
M6 and M7 straps, and ends in an M8 and M9 mesh of 2.0-um straps with one
strap of each rail every 10 um. The LEF gives the M9 straps of the mesh as the
supply pins, the same in both grades:

.. list-table::
   :header-rows: 1

   * - pin
     - straps on M9
     - centres
     - extent in y
   * - ``VDD``
     - 45, each 2.0 um wide
     - x = 12.5 + 10i um (i = 0 to 44)
     - 1.07 to 237.34 um
   * - ``VSS``
     - 45, each 2.0 um wide
     - x = 17.5 + 10i um (i = 0 to 44)
     - 1.07 to 237.34 um

The block's IR-drop analysis models flip-chip bumps with 16-um pads, ``VDD``
at (12.5 + 50i, 12.5 + 50j) um from the die's lower-left corner and ``VSS``
at the same pitch, 25 um further in both directions. Only a pad that lies
wholly on the die is a bump, which gives 45 ``VDD`` bumps (9 columns of 5)
and 36 ``VSS`` bumps (9 columns of 4) on the die of either grade. Each bump
stands on an M9 strap of its own rail and is a source at three points of that
strap, at the pad's centre and 6.4 um to either side. Chip integration must confirm this bump model or
give the block its real bump map.

The top's M7 straps feed each partition's M6 supply pins. The partition's
abstract, with which the top is built and signed off, gives each M6 pin strap
as pieces 10.8 um long, the top's M7 pitch for each rail, so that the drop
analysis draws the partition's current along the strap where the M7 straps
feed it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power of the block, workload at TT
     - 180.54 mW, of which 38.67 mW in each partition; 202.37 mW and
       43.39 mW at 900 MHz
     - release 1.5 run, top with the partition's sign-off
   * - mean current in each rail at 0.70 V
     - 258 mA, 5.7 mA a ``VDD`` bump and 7.2 mA a ``VSS`` bump; 289 mA,
       6.4 mA and 8.0 mA at 900 MHz
     - from the power above
   * - static IR drop budget per rail
     - 3% in all: 1.0% inside the partitions, 2.0% at the top
     - the specification
   * - static IR drop, partition
     - ``VDD`` 0.63% (4.39 mV), ``VSS`` 0.67% (4.72 mV), both at the class
       map of lane 3; 0.70% (4.91 mV) and 0.75% (5.27 mV) at 900 MHz, both
       at the class map of lane 0
     - release 1.5 run, sign-off of the partition
   * - static IR drop, top
     - ``VDD`` 0.83% (5.80 mV), ``VSS`` 1.22% (8.52 mV), both at the clock
       buffer ``clkbuf_leaf_83_clk`` near (200.6, 116.4) um, in the centre
       column level with the channel between the stacked partitions;
       0.78% (5.42 mV) and 0.96% (6.70 mV) at 900 MHz, both at
       ``clkbuf_1_0__f_clk`` near (213.9, 182.8) um
     - release 1.5 run, sign-off of the top

For a power budget you need the block's power at the workload and at idle.
Idle means both clocks running, the tables loaded, and no records and no
register traffic (``make power-idle``). Release 1.4 draws at idle about 90%
of its workload power, because every SRAM clock and nearly every flop clock
runs in every cycle. Release 1.5 gates those clocks. Its figures below come
from the release 1.5 run.

.. list-table::
   :header-rows: 1

   * - block power at TT
     - release 1.4, 800 MHz
     - release 1.4, 900 MHz
     - release 1.5, 800 MHz
     - release 1.5, 900 MHz
   * - workload
     - 233.7 mW
     - 263.0 mW
     - 180.5 mW
     - 202.4 mW
   * - idle
     - 211.8 mW
     - 238.0 mW
     - 102.4 mW
     - 114.7 mW
   * - of which SRAMs' assumed power, at either
     - 83.0 mW
     - 93.4 mW
     - 83.0 mW
     - 93.4 mW

By kind at the workload, release 1.4's partition spends 19.4 mW of its
48.95 mW on SRAM clock pins, 17.0 mW of assumed SRAM power and 6.3 mW on
flops. In the release 1.5 run the partition spends 15.8, 17.0 and 1.8 mW of
its 38.67 mW on them (17.7, 19.1 and 2.0 mW of 43.39 mW at 900 MHz). At
idle the partition draws 20.21 mW (22.68 mW at 900 MHz), of which 17.0 mW
(19.1 mW) is the SRAMs' assumed power. The run records
"Power by kind and at idle, release 1.4" and "Clock gating for power: first
full build of both grades" give every kind at both grades. The SRAMs' power
is an assumed figure on a typical-only model, so every SRAM figure, and the
idle figures, which the SRAMs dominate, are estimates.

The power and the drop assume 3.0 mW for each 256x128 and 64x256 SRAM and
0.5 mW for each 64x21 class map, 83 mW for the 41 SRAMs of the block. The top
counts each partition at the power of the partition's own sign-off. The drop
is static, with ideal supplies at the bump sources. The current is a mean
over the workload. Neither peak current nor electromigration was analysed,
since the kit's LEF gives no current limits.

Test
----

``test_mode`` must be held at 1 during scan shift and capture, and at 0 in
functional operation. ``scan_en`` selects shift. Both go to the clock gates'
test enable without a register. In shift mode ``scan_en`` and ``test_mode``
are 1, both clocks run at 10 ns, and ``scan_in`` and ``scan_out`` have 5,000
ps outside the block.

There are 20 chains, from ``scan_in[n]`` to ``scan_out[n]``. Each chain runs on
one clock, so no chain needs a lockup latch. The four flops of the two reset
synchronizers are left out of the chains. ASAP7's scan flop has only an
inverted output, and each flop's inverted output feeds the next flop's scan
input, so a chain can invert the data that it shifts. A chain with an odd
number of flops delivers its data inverted at ``scan_out``. The table gives
the chains as ``make check-scan`` found them on the final netlists of the
release 1.5 run, the same at both grades, where every chain flushed without
error.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - through
     - flops
     - inverting
   * - 0
     - ``clk``
     - the top's core logic, then chain 0 of ``u_engine0``
     - 1,893: 262 of the top's and 1,631 in the partition
     - yes
   * - 4k (k = 1 to 3), 4k+1 and 4k+2 (k = 0 to 3)
     - ``clk``
     - the top's core logic, then chain 0, 1 or 2 of ``u_engine`` k
     - 1,892: 261 of the top's and 1,631 in the partition
     - no
   * - 4k+3 (k = 0 to 3)
     - ``clk``
     - the top's core logic, then chain 3 of ``u_engine`` k
     - 1,893: 263 of the top's and 1,630 in the partition
     - yes
   * - 16
     - ``axil_aclk``
     - the top's AXI4-Lite logic
     - 383
     - yes
   * - 17, 18 and 19
     - ``clk``
     - the top's core logic
     - 1,893 each
     - yes

Shift time follows the longest chain, 1,893 flops.

SRAM views
----------

The kit gives each SRAM one timing view, which serves every corner, and no
layout. The constraints derate the SRAMs' cell delays by 10% early and late
for this reason. Every path that starts or ends at an SRAM, the models at
every corner, and the power and IR drop of the SRAMs are therefore estimates.
The models say so in their header. With the supplier's views of each corner,
the block must be timed again from its netlist and SPEF, and its models
written again.

What the chip must provide
--------------------------

* ``clk`` and ``axil_aclk`` from one source, ``axil_aclk`` divided by two and
  rising with every other edge of ``clk``, within 20 ps of each other at the
  block's ports at every corner.
* Each input driven no weaker than a ``BUFx4_ASAP7_75t_L``, and each output
  loaded with at most 10 fF, within the port budgets above.
* ``rst_n`` and ``axil_aresetn`` asserted at power-up for at least four cycles
  of their clocks, each within 1,000 ps of its synchronizer, and ``rst_n``
  shared with the record source and sink.
* ``scan_en`` and ``test_mode`` held at 0 in functional operation.
* ``VDD`` and ``VSS`` bumps as the bump model above, or the real bump map for
  a new analysis of the drop.
* The SRAMs' layouts and their timing views of each corner.

What the block's sign-off did not check
---------------------------------------

* The SRAMs: their layout, and their timing beyond the single typical view.
* Transistor-level LVS: the kit has no LVS deck, so sign-off traced the GDS's
  metal to the cells' pins and extracted no device. The partitions were
  traced to their pins at the top.
* Antenna rules, which the kit does not give.
* DRC outside the windows that the deck drew. In the release 1.5 run the
  draw took 46 of the partition's 228 windows at either grade, and 221 of the
  top's 1,104 (226 of 1,128 at 900 MHz). The further draws of the run record
  "DRC on further window draws of the release layouts" passed on release
  1.0's layouts. Markers of the rules that the platform's own blocks also
  break were counted and not judged: 11 rules with 25,718 markers in the
  partition and 16 rules with 189,462 at the top (10 with 25,645 and 14 with
  184,843 at 900 MHz).
* Flat timing: the top's sign-off timed each partition by its Liberty view.
  The project's own flat timing (``make check-flat``) times the top with the
  partitions' netlists and parasitics in place. In the release 1.5 run it
  gave setup +112.7 ps at SS and hold +4.0 ps at FF (+109.3 and +6.0 ps at
  900 MHz), the sign-off figures.
* Crosstalk: no noise or crosstalk analysis was run, and the router's repair
  against crosstalk was turned off at the top.
* Electromigration and peak current, for want of current limits.
* Scan capture at speed: only function mode and shift mode are constrained.
  The scan chains are checked by the project's own flush (``make
  check-scan``), not by sign-off.
* Equivalence in test mode and scan shift: sign-off proved the netlists
  equal to the RTL with ``scan_en`` and ``test_mode`` at 0 only, and at the
  top with the partitions' ``scan_in`` pins at 0 too. The project's own
  proof of the top with ``test_mode`` at 1, partitions as black boxes, has
  two steps: the synthesized netlist against the RTL, and the routed netlist
  against the synthesized one, register by register. Both passed on the
  release 1.5 run's tops of both grades. The run itself ran the older
  single proof, which was stopped undecided (run record "Equivalence in test
  mode", section The gated top (release 1.5)). The partition's netlists were
  proved with ``test_mode`` at 1 on release 1.0's layouts, not on release
  1.5's. Scan shift is not proved. In the RTL, ``test_mode`` reaches only
  the clock gates' test enables.

Engine partition
----------------

You do not need this section for chip integration, where the partition is
inside the block and nothing about it changes what the chip must provide. It
is for the integrator who places the hardened ``rxe_engine`` inside
``rxe_top``. Its views stand in ``build/handoff/rxe_engine``
(``build/900/handoff/rxe_engine`` at 900 MHz), in the same set as the top's.

The partition is 186.732 by 113.13 um at 800 MHz and 187.110 by 113.13 um at
900 MHz. All its ports are on the east edge, on M4 and M6 (horizontal), and
its supply pins are eleven M6 straps of each net, which the top reaches from
its M7 straps. Each strap is 0.288 by 185.652 um in the routed layout
(186.030 um long at 900 MHz). The hand-off LEF gives each strap whole, while
the abstract that the top is built and signed off with
(``make views-engine``) gives it in pieces (section Power). Every path between a
register of the top and a register of the partition is split into 750 ps
outside the partition and 500 ps, less the uncertainty, inside it (667 and
444 ps at 900 MHz), in both directions, with a minimum of 0. In shift the
same split gives 6,000 ps outside at either grade. The
partition's timing assumes a ``BUFx4_ASAP7_75t_L`` on every input and 5 fF on
every output.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget outside the partition
   * - ``rst``, ``feed_*``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``span_ready``
     - in
     - 750 ps (6,000 ps in shift)
   * - ``feed_credit``, ``span_*`` outputs, ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 750 ps (6,000 ps in shift)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 750 ps in function mode, where they are idle, and 6,000 ps in shift
   * - ``scan_en``, ``test_mode``
     - in
     - held constant in each mode

``span_ready`` acts in the cycle of the transfer: it drives only the hold
logic of the partition's report register and a one-entry skid register, so
keep the top's drive of it short.

The top is timed with the partition's views from the flow (``make
views-engine``). Both these views and the partition's hand-off models are
written from the partition's sign-off parasitics, one corner a session, and
are equal apart from their header. ``make check-model`` times the
partition's routed netlist with those parasitics against its SS, TT and FF
models. In the release 1.5 run the hand-off models agreed within 0.7 ps of
setup and 0.6 ps of hold at every port at both grades, against the limit of
1 ps, and every input pin's capacitance agreed within 0.0001 fF, against the
limit of 0.1 fF.
