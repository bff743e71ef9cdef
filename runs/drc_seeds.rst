DRC on further window draws of the release layouts
===================================================

Sign-off's ``drc`` check runs the flow's KLayout deck on a draw of 10-um
windows: 51 of the partition's 252 and 236 of the top's 1,176. ``--seed``
draws others. The release layouts (``make signoff`` on a clean checkout of
``9d86bc5``, whose ECO-stage DEFs equal those of the first release run on
``9918c5a`` byte for byte) were checked on these draws, each with
``signoff run signoff/NAME.toml --only drc --seed N -j 3`` (``-j 2`` for the
partition) and its own ``--out``:

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - layout
     - result
     - markers in rules that stock blocks break (not judged)
   * - rxe_engine
     - default
     - release run, ``9d86bc5``
     - pass
     - (in the full sign-off)
   * - rxe_engine
     - 2, 3, 4, 5
     - release run, ``9d86bc5``
     - pass, each
     - 26,673; 27,208; 25,808; 23,583
   * - rxe_top
     - default
     - release run, ``9d86bc5``
     - pass
     - (in the full sign-off)
   * - rxe_top
     - 2, 3
     - first release run, ``9918c5a``
     - pass, each
     - about 207,000 each (``runs/top_drc_m4.rst``)
   * - rxe_top
     - 4, 5, 6, 7
     - release run, ``9d86bc5``
     - pass, each
     - 206,667; 208,363; 205,609; 207,042

No draw found a class beyond those that stock blocks also break. Each top
draw took about 44 minutes on 3 cores with four draws side by side, and
each partition draw about 16 minutes on 2.

Not checked: the draws overlap, and how many distinct windows they covered
together was not counted, so windows outside every draw may remain. The
stock classes are not judged by sign-off and were not examined here.
