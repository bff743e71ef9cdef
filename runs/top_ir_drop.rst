Static IR drop of the top
=========================

Sign-off of the top at commit ``65a05f3`` (layouts of ``4e3a5c9``) failed
``ir`` on VDD and did not judge VSS:

.. code-block:: text

   fail drop/VDD: 9.8974 % (at most 2), 69.3 mV at u_engine3 (394.281, 180.045)
   error drop/VSS: power.sources: ['M9', 37.5, 243.9] lies on no wire of VSS

Diagnosis
---------

The VSS error came from the floorplan's bump generator. It stepped each rail's
bumps while the pad's centre lay on the die, and the top row of VSS pads, at
y = 237.5 um, reached 6.8 um past the 238.7-um die. Only pads that lie wholly
on the die are bumps now: 50 for VDD and 36 for VSS.

With both rails judged, a scratch run of ``power`` and ``ir`` on the routed top
of ``c7adc53`` (the partition narrowed to its 56% outline, each partition's
48.8 mW given to the drop solver) showed both rails near 10%:

.. code-block:: text

   fail drop/VDD: 9.7877 % (at most 2), 68.5 mV at u_engine3 (386.586, 180.045)
   fail drop/VSS: 9.828 % (at most 2), 68.8 mV at u_engine0 (101.574, 56.205)

``ir/VDD.current.csv`` showed where the drop builds up. The largest currents
were on the M8 straps between the bump columns and x = 386.6 um, the middle
of the east partitions, and on the M6 pin straps there (10.7 mA on one
segment next to the middle, under 0.1 mA a few straps away). The drop solver
draws a block's current at the middle of each of its pin shapes, and the
partition's abstract gave each rail as eleven straps across its whole width.
All 70 mA of a partition were thus drawn at its centre line, through one M7
strap and 24 um of 1.6-um M8 strap from the nearest bump column. The sparse
mesh (one 1.6-um strap of each rail every 50 um, 12.5 ohm a square) made it
worse.

Fix
---

1. The partition's abstract writes each supply strap as pieces 10.8 um long,
   the top's M7 pitch for each rail, so that its current is drawn along the
   straps where the top's M7 straps feed them. Rerunning the scratch run's own
   drop script on the same layout with the pieces gave VDD 1.53% (10.7 mV) and
   VSS 2.07% (14.5 mV).
2. The M8 and M9 mesh has a 2.0-um strap of each rail every 10 um, a fifth of
   the bump pitch, so that both rails' bumps stand on their own straps. The
   plan's Power section derives it from a resistance budget.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
   * - sign-off at ``65a05f3`` (layout ``4e3a5c9``)
     - 9.90%
     - not judged
   * - scratch ``power,ir`` on the layout of ``c7adc53``
     - 9.79%
     - 9.83%
   * - the same, pins in 10.8-um pieces
     - 1.53%
     - 2.07%
   * - scratch ``power,ir`` on the layout of ``f43a1c9`` (pieces and mesh)
     - 0.71%
     - 0.93%

The scratch runs gave the drop solver each partition's power from
``power.macro_mw``, since the partition's own run had not yet passed. The
figures of the full sign-off run are in the README's table. The partition's
own drop is 0.28% (VDD) and 0.38% (VSS) against its 1.0% share.
