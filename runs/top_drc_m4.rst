Top DRC, rule M4.W.3
====================

Sign-off of the top at commit ``65a05f3`` failed ``drc`` with 108 markers of
one rule, and the top of ``f43a1c9`` with 142:

.. code-block:: text

   fail rule/M4.W.3: 142 of 'M4 vertical width may not be an even integer
   multiple of its minimum width' at (299.42, 109.39) in rxe_top, (299.64,
   109.39) in rxe_top, (299.11, 109.78) in rxe_top and 139 more

Diagnosis
---------

The markers lay in two clusters, near (300, 110) and (127, 106) um, which are
the north-east class map of ``u_engine2`` and of ``u_engine0``. A look at the
merged GDS put every marker on one via cell of the partition,
``via4_5_216_96_2_1_250_58``: the M4-M5 vias that the class-map grid drops on
the SRAM's M4 supply pins. The generated via fills the crossing of a 0.216-um
M5 strap with the pin, so its M4 shape is 0.096 um high, four times the
minimum width. In the partition's own sign-off the class map is a black box
taken as its LEF pins, whose M4 merges with the via. At the top the class map
lies inside the partition's GDS with no layout, so the deck sees the via's M4
alone. The transition tables and the rules SRAM, joined from the core
straps, get the kit's fixed ``VIA45`` arrays, 24 nm high, and show no marker.

Fix
---

A first fix gave the class-map grid the kit's fixed ``VIA45``. The grid then
made 1 x 3 cut arrays, but still drew their M4 over the whole crossing, 0.096
um high, and the top's DRC at ``7b750fe`` kept all 142 markers. The vias that
the core straps (0.12 um) drop on the other SRAMs' pins of the same height are
one cut high, with 24-nm M4. The class map's own straps are now 0.12 um wide
too, on the same 1.8-um pitch, and the grid makes the same connections as
1 x 2 arrays with 24-nm M4. No waiver is used.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - M4.W.3
     - other classes beyond a stock block's
   * - sign-off at ``65a05f3``
     - 240 of 1,200
     - 108
     - none
   * - ``--only drc`` at ``f43a1c9`` and ``7b750fe``
     - 236 of 1,176
     - 142
     - none
   * - ``--only drc`` after the narrowed class-map straps (``874f51f``)
     - 236 of 1,176
     - 0
     - none
   * - release run, full sign-off of ``9918c5a``
     - 236 of 1,176, default seed
     - 0
     - none
   * - ``--only drc --seed 2`` and ``--seed 3`` on the release layout
     - 236 of 1,176 each
     - 0
     - none

The three seeds of the release layout found no class that a stock block does
not also break; about 207,000 markers lie in the 16 rules that stock blocks
break, which sign-off does not judge. Seeds 4 to 7 on the equal layouts of
release 1.0 (``9d86bc5``) found none either (``runs/drc_seeds.rst``).
Windows outside every draw were not checked.
