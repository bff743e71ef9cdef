First placement of both levels
==============================

Both levels were placed at the true clock on their designed floorplans, with
scan flops swapped in after the floorplan, the clock gates in place, 5% OCV
and 35 ps setup uncertainty, by ``make place-engine place-top`` on commit
``aa11a7f``. The top used the placed partition's abstract and timing views.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - standard cells
     - utilization
     - WNS at SS (ps)
     - SLVT share
   * - rxe_engine
     - 200.2 x 112.0
     - 33,833
     - 55.1%
     - +87.9
     - 0.1%
   * - rxe_top
     - 486.6 x 236.5
     - 52,852
     - 92.5% (partitions included)
     - +151.5, axil_clk +436.7
     - 3.6%

Both are inside the target of 5% of the period (worst slack no worse than
-62 ps). The top's worst path read -69.5 ps after timing-driven global
placement and was repaired to +151.5 ps.

What the placed-design check found
----------------------------------

The first check of the placed partition (``make check-placed-engine``) failed::

    CHECK FAIL: supply pin cfg_addr_q\[0\]$_DFF_P_/VDD is on no net
    CHECK FAIL: 12402 more supply pins are on no net
    CHECK FAIL: macro u_lane0.u_class.u_macro lies outside the core

The scan swap had replaced 6,207 flops without joining the new masters'
supply pins, and the SRAMs flush with the top of the core were snapped up a
row, 0.13 um past it. Supplies are now joined after the swap and after
placement, and a macro is snapped down to its row. Both levels then passed.

Not run
-------

Clock tree, hold repair, routing and extraction were not run in this step,
so hold and overflow have no figure yet. The SRAMs have a single timing view,
so their arcs are estimates.

.. image:: rxe_engine_placed.png
