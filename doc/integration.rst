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
Hold each low for at least four cycles of its clock.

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
     - budget (input and output)
   * - record input (``rec_in_*``)
     - west
     - ``clk``
     - 500 ps
   * - record output (``rec_out_*``)
     - east
     - ``clk``
     - 550 ps
   * - AXI4-Lite (``s_axil_*``)
     - north
     - ``axil_aclk``
     - 1,000 ps
   * - clocks and resets
     - north
     - 
     - 
   * - test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - south
     - both, in shift
     - 

A budget is the time that the chip may use outside the block, counted from the
mean clock arrival at the block's port registers. Every input port is captured
in a register and every output port is driven from a register.

Power
-----

The block's grid ends in an M8 and M9 mesh. The block's IR-drop analysis
models flip-chip bumps for VDD and VSS, each on a 50 um pitch, as power
sources on the M9 straps under each 16 um pad. Chip integration must confirm
this bump model. The static drop budget is 3% per rail in all, of which the
engine partitions take 1.0% and the top 2.0%.

Test
----

``test_mode`` must be held at 1 during scan shift and capture, and at 0 in
functional operation. ``scan_en`` selects shift. There are 20 chains, from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15 run through the engine
partitions (chains 4k to 4k+3 through ``u_engine`` k), and chains 16 to 19
through the top's own logic. ASAP7's scan flop has only an inverted output, so
a chain can invert the data that it shifts. The chain lengths and inversions
are in the hand-off netlist.
