Clock gating for power: first full build of both grades
========================================================

The gated RTL (plan, section Clock gating for power (release 1.5)) was built
from the RTL to GDS at both grades and signed off at both levels, on a clean
clone of commit ``4b775ef`` with ``build/`` empty (``make signoff`` at six
threads, both grades side by side). The run was a trial, without
``--record``, so sign-off's ``record`` check failed on every figure that the
revision moved, and the top's ``levels`` check followed the partition's
verdict. Every other check passed at both levels of both grades. The top's
die moved with the narrower partitions, so its bump sources were taken from
the run's own top floorplan before the top's sign-off and are committed as
``19f3eab``.

Power
-----

Sign-off's power at the workload (TT), split by ``make power-by-kind``; the
release 1.4 figures are those of run record "Power by kind and at idle,
release 1.4". The SRAMs' assumed power and their typical-only model make
every SRAM figure an estimate.

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - partition, 800 MHz, 1.4
     - partition, 800 MHz, 1.5
     - partition, 900 MHz, 1.4
     - partition, 900 MHz, 1.5
     - top's own, 800 MHz, 1.4
     - top's own, 800 MHz, 1.5
     - top's own, 900 MHz, 1.4
     - top's own, 900 MHz, 1.5
   * - SRAM assumed power
     - 17.00
     - 17.00
     - 19.13
     - 19.13
     - 15.00
     - 15.00
     - 16.88
     - 16.88
   * - SRAM clock pins
     - 19.37
     - 15.77
     - 21.77
     - 17.72
     - 10.76
     - 2.00
     - 12.10
     - 2.24
   * - SRAM leakage and other pins
     - 1.48
     - 1.52
     - 1.49
     - 1.58
     - 0.92
     - 0.83
     - 0.95
     - 0.86
   * - flops
     - 6.31
     - 1.76
     - 7.09
     - 1.96
     - 6.20
     - 3.40
     - 6.92
     - 3.82
   * - clock buffers
     - 2.90
     - 1.11
     - 3.44
     - 1.34
     - 3.20
     - 2.88
     - 3.70
     - 3.40
   * - clock gates
     - 0.01
     - 0.12
     - 0.01
     - 0.13
     - 0.13
     - 0.21
     - 0.15
     - 0.24
   * - logic
     - 1.84
     - 1.36
     - 2.14
     - 1.48
     - 1.65
     - 1.53
     - 1.84
     - 1.72
   * - hold cells
     - 0.04
     - 0.04
     - 0.04
     - 0.05
     - 0.02
     - 0.04
     - 0.05
     - 0.04
   * - total
     - 48.95
     - 38.67
     - 55.10
     - 43.39
     - 37.87
     - 25.89
     - 42.58
     - 29.18

The partition's SRAM clock pins fall by a fifth only, because the lanes'
transition tables and class maps are read in nearly every cycle of the
workload. The rule store and the flops account for the rest. At the top the
banks and the template store are now clocked only when accessed, and their
clock pins fall from 10.76 to 2.00 mW, more than the review's bound of
4.3 mW (finding G4), which assumed banks busy three cycles in four. At
2.69 pJ an edge, 2.00 mW means that the five macros are clocked in about one
cycle in five of the workload's power window.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - this run
     - target
   * - partition, workload, 800 MHz
     - 48.95 mW
     - 38.67 mW
     - at most 44.0 mW
   * - partition, workload, 900 MHz
     - 55.10 mW
     - 43.39 mW
     - at most 49.6 mW
   * - block, workload, 800 MHz
     - 233.66 mW
     - 180.56 mW
     - at most 210.3 mW
   * - block, workload, 900 MHz
     - 262.98 mW
     - 202.75 mW
     - at most 236.7 mW
   * - partition at idle, 800 MHz
     - 44.11 mW
     - 20.21 mW
     - 
   * - partition at idle, 900 MHz
     - 49.56 mW
     - 22.68 mW
     - 
   * - block at idle, 800 MHz
     - 211.80 mW
     - 102.37 mW
     - at most 116.5 mW
   * - block at idle, 900 MHz
     - 238.01 mW
     - 115.00 mW
     - at most 130.9 mW

At idle the SRAM clock pins draw nothing at either level. The partition's
20.21 mW is 17.00 mW of assumed SRAM power, 1.16 mW of SRAM leakage, and
2.05 mW of flops, clock buffers, gates and logic. The top's own logic draws
21.52 mW (24.28 mW at 900 MHz), of which 15.00 mW is assumed SRAM power and
5.66 mW the flops and clock buffers that no gate holds: the valid, ready,
full and state flags and the pipeline registers left ungated (plan, section
Clock gating at the top). The block
draws 102.37 mW at 800 MHz and 115.00 mW at 900 MHz at idle, 48.3% of
release 1.4's at each grade, within the 55% target. The idle window is 2,000
core cycles.

Timing, size and hold cells
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition 800
     - partition 900
     - top 800
     - top 900
   * - setup at SS (sign-off), 1.4 to 1.5
     - +109.0 to +195.0 ps
     - +71.1 to +102.2 ps
     - +113.4 to +149.9 ps
     - +96.8 to +103.8 ps
   * - hold at FF (sign-off)
     - +8.2 to +6.4 ps
     - +8.2 to +8.1 ps
     - +6.3 to +6.5 ps
     - +6.4 to +3.2 ps
   * - cells at synthesis
     - 27,469 to 18,156
     - 27,326 to 18,634
     - 37,504 to 35,474
     - 37,508 to 35,764
   * - die
     - 22,738 to 21,125 um2
     - 22,738 to 21,168 um2
     - 116,514 to 109,710 um2
     - 116,514 to 109,890 um2
   * - routed utilization
     - 55.9% to 55.9%
     - 56.1% to 56.0%
     - 
     - 
   * - ``HB`` hold cells (on scan links)
     - 2,277 (1,395) to 1,734 (880)
     - 2,388 (1,471) to 1,932 (855)
     - 7,625 (5,747) to 3,747 (1,426)
     - 7,146 (5,255) to 3,913 (1,564)

Hold cells are counted by ``make hold-cells``, which counts a chain that
reaches a scan input and other pins as a scan link (111 such cells at
release 1.4's 800-MHz top, which earlier counts gave as 5,639 on scan links).
The scan stitch now keeps each gate's flops together (flow guide, section
Clock gates), so far fewer scan links join flops on different gated
branches.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - partition 800
     - partition 900
     - top 800
     - top 900
   * - gates in the RTL (register groups and SRAMs)
     - 63
     - 63
     - 525 own
     - 525 own
   * - gates after cloning over 40 registers
     - 168 and 9
     - 168 and 9
     - 555 and 5
     - 555 and 5
   * - registers behind them, fanout min, median, max
     - 5,781; 15, 36, 40
     - 5,781; 15, 36, 40
     - 7,326; 8, 8, 40
     - 7,326; 8, 8, 40
   * - worst gating setup at SS, routed (flow)
     - +204.5 ps
     - +118.2 ps
     - +205.9 ps
     - +150.5 ps
   * - worst gating hold at FF, routed (flow)
     - +32.8 ps
     - +35.7 ps
     - +64.9 ps
     - +68.2 ps

The gating checks are timed as ordinary paths to each gate's enable, with
the constraints' OCV and uncertainty, in the flow's reports of every stage.
Sign-off's ``slack`` check times them too, with the rest of each level.

Own checks
----------

``make checks`` ran in the same build at both grades. Scan flush, four-state
reset, SLVT share (0.1% and 1.0% at 800 MHz, 0.2% and 2.4% at 900 MHz),
layer RC, floorplan and scan targets, the models and hand-off SDCs at SS, TT
and FF, and the mutant proof passed. Flat timing with the partitions'
netlists and parasitics read setup +149.9 ps and hold +6.5 ps at 800 MHz,
+103.8 ps and +2.0 ps at 900 MHz. The 900-MHz top's hold, +3.2 ps in
sign-off and +2.0 ps flat, is thin. The partitions' global-route correlation
failed at both grades, 69 and 21 of 200 endpoints (``signoff/pending``, rows
``correlation`` and ``correlation_900``). The routed top's test-mode
equivalence (``make equiv-top-test``) failed at 800 MHz: the proof ended
INCONCLUSIVE after 1,339 s of its 1,500-s limit, with no relation found
between the registers (row ``equiv_top_test`` of ``signoff/pending``). The
900-MHz proof ended the same way after 1,335 s.

Not checked
-----------

* The run is not the release run: ``record`` was not written, and the
  release bars were not run.
* The top's routed utilization is not stated here; the top has no
  utilization band of its own.
