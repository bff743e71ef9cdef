Partition congestion and first routing
======================================

The first global route of the placed partition (placement of commit
``aa11a7f``, with the clock-tree and global-route stages that commit
``39bfaf8`` added) was far over capacity and was rejected before repair::

    M2  96.33%   M3  77.23%   M4 105.60%   M5  72.88%   M6 110.28%
    [WARNING GRT-9012] 58% of the die asks for more than detailed routing can fill,
      up to 1427% near (53.6, 5.7) um
    global_route: corner SS setup WNS -428.9 TNS -43735.2

Cause
-----

The congestion map showed two full-height bands over the inner transition
tables of the lane pairs. The tables block M1 to M4, so east-west wires can
cross them only on M6. Counting the nets in the placed DEF gave 5,169 nets
across table 1 and 4,306 across table 2, most of them the lanes' own nets.
Synthesis names only registers after their module, so the lane regions held
only the flops (2,664 cells of each pair), the lanes' logic spread over the
fixup region, and the channels had been sized by flop area alone. Each pair
multiplexer sat by the fixup and pulled every lane's done copies across the
tables, and four 128-bit table-read buses crossed them too.

Fixes
-----

1. The floorplan assigns cells to a pair by connectivity and sizes the lane
   channels by traced cell area (36.2 um each, fixup region 57.2 um, density
   0.55).
2. Each lane pair holds its done-copy multiplexer in a register of its own
   (``rxe_lane_pair``), and table rows return on the pair bus.
3. The entry parity, the rules-read state select and the table-row select were
   shortened after they showed as the worst paths.
4. M6 and M5 carry less of the global route's demand over the tables (0.10),
   the M6 supply straps moved to a 10.8 um pitch, and global route accepts up
   to 20 edges over by one track, which detailed routing clears.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - M6 usage
     - wirelength
     - SS setup at global route
   * - first
     - over 115,000 edges
     - 110%
     - 1.31 m
     - -428.9 ps before repair
   * - connectivity, pair registers, density 0.55
     - 1,182 edges
     - 51%
     - 0.54 m
     - -104.6 ps before repair
   * - final (``f6f832a``)
     - 11 one-track edges
     - 
     - 
     - -6.6 ps after repair

Routed result
-------------

Detailed routing ended with 0 violations. After extraction the partition
reads +59.9 ps setup at SS and +5.7 ps hold at FF, on a 205.0 by 112.0 um core
at 55.8% with 40,819 cells. A full sign-off run on the layout before the last
global-route change failed on electrical (scan-enable slews hidden by the case
analysis, since repaired), hold (-6.9 ps at FF on port paths, +4.0 ps on the
final layout), ir (2.07% against 1.0%), clocks (clock-pin slew of 124.8 ps at
TT behind the tag-file clock gates, against 60 ps) and record. drc, lvs,
routing, equiv, rtl and gatesim passed there; they were not run again on the
final layout. The drop and the clock slew are open.

.. image:: rxe_engine_routed.png
