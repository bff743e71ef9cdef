Fiesole-RXE integration notes
=============================

Fiesole-RXE is delivered as one hardened block, ``rxe_top``, with its GDS, LEF,
Liberty timing views, netlist, parasitics and constraints. The block contains
four placed copies of its own engine partition, which you do not handle
separately. This page lists what the chip around the block must provide.

Clocks
------

``clk`` and ``axil_aclk`` must come from one source. ``axil_aclk`` is the core
clock divided by two, and each of its rising edges must coincide with a rising
edge of ``clk``. The block times the paths between the two clocks as ordinary
single-cycle paths, with 20 ps of skew between the two clock ports allowed on
top of the required uncertainty (35 ps setup, 10 ps hold). The chip's clock
trees must keep the skew between the arrival at ``clk`` and at ``axil_aclk``
within 20 ps at every corner. A larger skew shows as a setup or hold miss
inside the block that the block's timing views cannot show to the chip's
timing run.

In scan shift both clocks run at 10 ns. No other clock enters the block.

Resets
------

``rst_n`` and ``axil_aresetn`` are asynchronous, active low, and may be
asserted and released at any time. Each is synchronized inside the block.
Hold each low for at least four cycles of its clock. The path from each reset
port to its synchronizer is held under 1,000 ps, so that both stages of the
synchronizer see the reset assert together. Route the reset to the port so
that it arrives within the same cycle at every corner. Hold is not checked on
either reset.

The record source and the record sink must be reset with ``rst_n``. A core
reset drops every record in the block, including one that was partly received
or partly sent, so both streams restart at a record boundary after the reset.
A source that keeps the rest of an interrupted record and sends it after the
reset would start a new record with the wrong bytes under a valid row index.

An AXI4-Lite reset alone does not disturb the record streams. It clears
``ENABLE``, so software must set ``ENABLE`` again before new records are
accepted.

Ports and pins
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - clock
     - budget in function mode (input and output)
   * - record input (``rec_in_*``)
     - west, in the channel between ``u_engine0`` and ``u_engine1``
     - ``clk``
     - 500 ps
   * - record output (``rec_out_*``)
     - east, in the channel between ``u_engine2`` and ``u_engine3``
     - ``clk``
     - 550 ps
   * - AXI4-Lite (``s_axil_*``)
     - north, over the centre column
     - ``axil_aclk``
     - 1,000 ps
   * - clocks and resets
     - north, over the centre column
     - 
     - resets: at most 1,000 ps to the synchronizer
   * - test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - south, over the centre column
     - ``clk``
     - 625 ps (the chains are idle)

A budget is the time that the chip may use outside the block, counted from the
mean clock arrival at the block's port registers. In scan shift every port
has half the 10-ns period, 5,000 ps, outside the block. The block's timing
assumes that a ``BUFx4_ASAP7_75t_L`` drives every input, clocks included, and
that every output drives 10 fF.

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

AXI4-Lite
---------

The slave is AXI4-Lite with a 12-bit address and 32-bit data. These details
matter to the interconnect in front of it:

* ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are one-cycle
  offers. While the slave is idle, each is high in one ``axil_aclk`` cycle of
  two, and its channel's inputs go straight into registers when it is high.
  A master must hold valid, as the protocol requires, until it meets a ready.
* The slave takes one write and one read at a time. A write channel stays
  closed while a write response is pending or a table command runs, and the
  read channel while a read response is pending. Reads are served while a
  table command runs.
* The response to a register write or read is valid two ``axil_aclk``
  cycles after the cycle of the later of its address and data transfers. A
  write to ``TABLE_COMMAND`` is answered when the command ends, which takes a
  few dozen core cycles.
* Address bits ``[1:0]``, ``s_axil_awprot`` and ``s_axil_arprot`` are
  ignored.
* Responses are OKAY or SLVERR, never EXOKAY or DECERR. The interface
  specification gives each case of SLVERR in sections Register map, Table
  commands and Requests that meet.

Power
-----

The block's grid ends in an M8 and M9 mesh. Its IR-drop analysis models
flip-chip bumps with 16-um pads, VDD at (12.5 + 50i, 12.5 + 50j) um from the
die's lower-left corner and VSS at the same pitch, 25 um further in both
directions. There are 50 bumps of each. Each bump is a source at three points
of the M9 strap under its pad, at its centre and 6.4 um to either side. Chip
integration must confirm this bump model. The static drop budget is 3% per
rail in all, of which the engine partitions take 1.0% and the top 2.0%. The
analysis assumes 3.0 mW for each 256x128 and 64x256 SRAM and 0.5 mW for each
64x21 class map.

Test
----

``test_mode`` must be held at 1 during scan shift and capture, and at 0 in
functional operation. ``scan_en`` selects shift. Both go to the clock gates'
test enable without a register. There are 20 chains, from ``scan_in[n]`` to
``scan_out[n]``. Each chain runs on one clock, so no chain needs a lockup
latch.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - through
     - flops per chain
   * - 0 to 15
     - ``clk``
     - the top's core logic, then ``u_engine`` k for chains 4k to 4k+3
     - 1,892 or 1,893: 261 of the top's and 1,631 in the partition, or 263
       and 1,630 for each partition's chain 3
   * - 16
     - ``axil_aclk``
     - the top's AXI4-Lite logic
     - 377
   * - 17 to 19
     - ``clk``
     - the top's core logic
     - 1,893 each

The counts are from the placement of both levels on ``a4b9467`` (see the run
record on the balanced scan chains of the top) and change with the netlist.
The four flops of the two reset synchronizers are left out of the chains.
ASAP7's scan flop has only an inverted output, and each flop's
inverted output feeds the next flop's scan input, so a chain can invert the
data that it shifts. Repair can also add inverters. The chain lengths and
inversions of the delivered block are in the hand-off netlist.

Engine partition
----------------

You do not need this section for chip integration, where the partition is
inside the block and nothing about it changes what the chip must provide. It
is for the integrator who places the hardened ``rxe_engine`` inside
``rxe_top``.

Every path between a register of the top and a register of the partition is
split into 750 ps outside the partition and 500 ps, less the uncertainty,
inside it, in both directions, with a minimum of 0. In shift the same split
gives 6,000 ps outside. The partition's timing assumes a ``BUFx4_ASAP7_75t_L``
on every input and 5 fF on every output.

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
keep the top's drive of it short. All ports are on the partition's east edge,
on M4 and M6 (horizontal) and M5 (vertical). Its supply pins are on M6, and
the top reaches them from its M7 straps.
