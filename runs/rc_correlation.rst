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
