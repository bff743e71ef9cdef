Lane trial synthesis
====================

The engine partition was synthesized at ``LANES`` = 4 and 5 to choose the
lane count whose placed partition comes nearest the 26,000 instances that the
plan gives in section Levels. Three lanes were not tried, because they would
cap the block at 12 bytes per cycle, under the throughput goal. The parameter
was passed by the synthesis step for this trial alone, with the same RTL,
constraints (``constraints/rxe_engine.func.sdc``), cell lists and slow-corner
libraries as ``make synth-engine``. You can repeat it with ``make trial``.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - SRAMs
     - flops
     - clock gates
     - area (um2, SRAMs included)
     - SLVT share
     - slack by the layout estimate
   * - 4
     - 26,128
     - 9
     - 6,206
     - 4
     - 11,082
     - 0.3%
     - +10 ps
   * - 5
     - 31,607
     - 11
     - 7,548
     - 5
     - 13,316
     - 0.3%
     - +3 ps

The synthesis notes of the two runs::

    LANES=4  26137 cells, 6206 of them registers, area 11081.6; the clock of 1250 ps is met with 10 ps to spare
    LANES=5  31618 cells, 7548 of them registers, area 13315.5; the clock of 1250 ps is met with 3 ps to spare

Every register bit of the RTL kept its flop in both runs (``removed.txt``
lists 6,206 and 7,548 bits as kept, none removed), and no latch or unmapped
cell was left. A lane costs about 5,480 cells and 1,340 flops.

Choice
------

``LANES`` stays 4. The synthesized partition already holds 26,137 instances
with its SRAMs, and placement only adds to that: taps (about 620 at the
floorplan's tap distance), port buffers, hold buffers at the SRAM inputs and
timing repair, which on this kit grew cell area by 8 to 24% between the scan
netlist and routing. Four lanes therefore place at about 28,000 to 31,000
instances, and five at about 34,000 to 38,000, so four is the nearer under
any growth in that range.

Not checked
-----------

The instance counts after placement are estimates from the growth above, not
from a placed run of this netlist. The slack figures are the synthesis
estimate of the layout (with ideal clocks and estimated wires), before scan
insertion, which costs each path about 18 ps on this kit.
