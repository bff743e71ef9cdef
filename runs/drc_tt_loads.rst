Further DRC draws at 900 MHz, TT hand-off views and output loads
================================================================

Release 1.3 left three checks of its hand-off unrun: DRC on window draws
beyond the default one for the 900-MHz layouts, the TT hand-off SDCs and TT
models against the netlist, and the load that the models' output pins carry.
All three were run on copies of the release layouts and views, while other
runs kept the machine's load between 15 and 25 on its 15 cores.

DRC on further window draws
---------------------------

The draws ran on the 900-MHz layouts that release 1.4 ships, rebuilt with
the timing ECO stage's hold repair limited to endpoints under its target
(``a59abdc``), copied from that rebuild once each level's ECO stage had
written it. Their partition passed its full sign-off, the default draw
included; the top's full sign-off had not ended when the draws did. Each draw was ``signoff run signoff/NAME.toml --only drc --seed N``
with ``-j 2`` for the partition and ``-j 3`` for the top, and its own
``--out``:

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - result
     - markers in rules that stock blocks break (not judged)
     - time
   * - rxe_engine
     - 2, 3
     - 51 of 252 each
     - pass, each
     - 26,480; 27,526
     - 35 minutes each, side by side
   * - rxe_engine
     - 4, 5
     - 51 of 252 each
     - pass, each
     - 25,225; 22,926
     - 32 and 31 minutes, side by side
   * - rxe_top
     - 2, 3
     - 236 of 1,176 each
     - pass, each
     - 209,622; 207,924
     - 86 and 90 minutes, partly side by side

No draw found a class beyond those that stock blocks also break.

TT hand-off SDCs and models
---------------------------

``make check-model`` and ``make check-handoff-sdc`` judged SS and FF alone.
Both now judge every corner of the flow, TT included, in one more timer
session for each level and mode. On release 1.3's views of both grades, with the hand-off SDCs
written again by the current ``flow/handoff/sdc.tcl``, every corner passes:

.. list-table::
   :header-rows: 1

   * - grade
     - level
     - models at TT, largest difference (setup, hold)
     - hand-off SDCs at TT, largest endpoint difference
   * - 800 MHz
     - rxe_engine
     - 0.7 and 0.5 ps (limit 1 ps)
     - 0.00 ps over 28,390 endpoint checks in each mode
   * - 800 MHz
     - rxe_top
     - 0.8 and 0.5 ps (limit 5 ps)
     - 0.00 ps over 43,032 endpoint checks in each mode
   * - 900 MHz
     - rxe_engine
     - 0.7 and 0.4 ps
     - 0.00 ps over 28,390
   * - 900 MHz
     - rxe_top
     - 0.8 and 1.3 ps
     - 0.01 ps over 43,012

Input pin loads agree within 0.0001 fF at TT as at the other corners. Both
checks fail at TT on a bad input. A TT model replaced by a copy of the
partition's SS model fails the model check with 413 of 414 setup slacks over
1 ps (166.4 ps at most), and a TT SDC whose partition budget is 10 ps too
large fails the hand-off SDC check on 936 endpoints, each 10.0 ps off.

DRC on further window draws of the ECO'd tops
---------------------------------------------

After release 1.4's release bars, the ECO'd tops of both grades, as the
release run on ``0faaf12`` built them, got two more draws each, ``signoff
run signoff/NAME.toml --only drc --seed N -j 3`` with its own ``--out``,
four side by side on a clean checkout of ``c1d6c46``:

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - result
     - markers in rules that stock blocks break (not judged)
     - time
   * - rxe_top_eco
     - 2, 3
     - 236 of 1,176 each
     - pass, each
     - 206,789; 207,323
     - 82 minutes each
   * - rxe_top_900_eco
     - 2, 3
     - 236 of 1,176 each
     - pass, each
     - 209,751; 208,051
     - 82 minutes each

No draw found a class beyond those that stock blocks also break. Which of
the drawn windows hold cells or wires of the change was not counted.

TT checks on the views of release 1.4
-------------------------------------

The release run of release 1.4 judged the models and hand-off SDCs at SS
and FF only, since the TT corner came into both checks after its checkout.
On a clean checkout of the release commit ``c1d6c46``, over that run's
build, ``make check-model check-handoff-sdc`` then ran for each grade, on the
released levels and with ``CHECK_TOP=eco`` on the ECO'd top, at SS, TT and
FF, with three threads, while the release bars of two tops shared the
machine. All eight runs passed. The TT figures:

.. list-table::
   :header-rows: 1

   * - grade
     - level
     - models at TT, largest difference (setup, hold)
     - hand-off SDCs at TT, endpoint checks in each mode, largest difference
   * - 800 MHz
     - rxe_engine
     - 0.7 and 0.5 ps (limit 1 ps)
     - 28,390, 0.00 ps
   * - 800 MHz
     - rxe_top
     - 0.8 and 0.5 ps (limit 5 ps)
     - 43,032, 0.00 ps
   * - 800 MHz
     - rxe_top, ECO'd
     - 0.8 and 0.5 ps
     - 43,060, 0.00 ps
   * - 900 MHz
     - rxe_engine
     - 0.6 and 0.4 ps
     - 28,390, 0.00 ps
   * - 900 MHz
     - rxe_top
     - 0.9 and 1.1 ps
     - 43,070, 0.00 ps
   * - 900 MHz
     - rxe_top, ECO'd
     - 0.9 and 1.1 ps
     - 43,098, 0.00 ps in function mode, 0.01 ps in shift mode

Input pin loads agreed within 0.0001 fF at TT on every level.

Output pin loads of the models
------------------------------

Each output pin of a model gives as its capacitance the load of its own net
inside the block, wire and pins. On both levels of the 800-MHz grade that
value equals the routed netlist's with its sign-off parasitics within
0.0001 fF, at all 212 paired outputs of the partition (median 3.2 fF, at
most 22.1 fF) and 223 of the top (median 25.1 fF, at most 65.6 fF). The
delay tables' load axis starts at that same value, so a timer that adds the
pin's capacitance to the external load reads each table at the net's whole
load. OpenSTA does so, or the model and the netlist would differ by tens of
picoseconds at an external load of 1 fF.

The SDCs' output loads (5 fF in the partition, 10 fF at the top) were then
replaced in copies of the function-mode SDC, and the model check run at SS:

.. list-table::
   :header-rows: 1

   * - level
     - output load
     - largest difference, setup
     - largest difference, hold
   * - rxe_engine
     - 1 fF
     - 1.0 ps
     - 0.5 ps
   * - rxe_engine
     - 5 fF, the SDC's
     - 0.8 ps
     - 0.6 ps
   * - rxe_engine
     - 20 fF
     - 1.1 ps
     - 0.6 ps
   * - rxe_engine
     - 50 fF
     - 2.0 ps
     - 2.6 ps
   * - rxe_top
     - 1 fF
     - 1.2 ps
     - 0.4 ps
   * - rxe_top
     - 10 fF, the SDC's
     - 1.0 ps
     - 0.9 ps
   * - rxe_top
     - 40 fF
     - 1.8 ps
     - 2.1 ps

The models follow the load. The partition's leaves its 1-ps limit away from
the SDC's load, by up to 2.6 ps at 50 fF. At the top the partitions' outputs
drive routed nets of other loads, and the flat timing check, which puts the
partitions' netlists in place of their models, covers that difference. The
model check itself stays at the SDCs' loads.

Not checked
-----------

The draws overlap, and the windows that none of them covered were not
counted. The stock classes are not judged by sign-off and were not examined.
The output loads of the 900-MHz models were not compared, nor was the sweep
run at TT and FF. A timer that leaves the output pin's capacitance out would
read the tables below their first point, and none was tried.
