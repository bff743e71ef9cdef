Equivalence in test mode
========================

``make equiv-engine-test`` runs the partition's equivalence proof against its
RTL with ``test_mode`` held at 1 and ``scan_en`` at 0, in
``build/rxe_engine/equiv-test``. ``make equiv-engine`` runs the same proof
with both at 0. In the RTL, ``test_mode`` reaches only the ``SE`` pin of the
lanes' clock gates, at both levels (``rtl/rxe_engine.sv``,
``rtl/rxe_lane.sv``, ``rtl/rxe_top.sv``), so test mode opens those gates and
changes nothing else.

Runs on the release layouts
---------------------------

All on the clone and build of the release run (``make signoff`` on a clean
checkout of ``9d86bc5``), with the proof's make include of commit
``7f9bfc2`` and 4 threads.

.. list-table::
   :header-rows: 1

   * - netlist
     - held inputs
     - result
   * - placed partition (``make equiv-engine-test``)
     - ``test_mode`` 1, ``scan_en`` 0
     - EQUIVALENT, 61 s
   * - routed partition, the sign-off's ``layout/final.v``
       (``EQUIV_NETLIST`` set to it)
     - ``test_mode`` 1, ``scan_en`` 0
     - EQUIVALENT, 60 s

Failing on a bad input
----------------------

A copy of the routed netlist had the inverter that drives ``span_tags[109]``
(``rebuffer3855``) replaced by a ``NOR2x1`` whose second input is
``test_mode``, so the port reads 0 in test mode alone:

.. list-table::
   :header-rows: 1

   * - held inputs
     - result
   * - ``test_mode`` 1, ``scan_en`` 0
     - NOT-EQUIVALENT, exit 1, in 31 s: the target fails
   * - ``test_mode`` 0, ``scan_en`` 0
     - EQUIVALENT in 76 s, as it must: the fault acts in test mode only

A first bad input, the ``SE`` pin of two of the four clock gates tied to 0,
proved equivalent in test mode too. That is right: every register behind
those gates also holds its value through its own enable in the data path
(the registers are ``$_DFFE_PP_`` flops), so an open or a closed gate stores
the same values.

The routed top
--------------

``make equiv-top-test`` (from commit ``1bfc2fb``) proves the top's routed
netlist, written from the ECO stage's database, against its RTL with
``test_mode`` at 1 and ``scan_en`` at 0. Each ``rxe_engine`` is a black box
compared at its pins, and both sides hold the partitions' ``scan_in`` pins
at 0, as the sign-off's own comparison does: in the netlist the top's chains
drive them, in the RTL the top's ``scan_in`` ports, and with ``scan_en`` at 0
no register reads them. The job names both clocks and both resets, so
glitches and clock crossings are left to the sign-off.

On the release layout (``9d86bc5``):

.. list-table::
   :header-rows: 1

   * - netlist
     - ``test_mode``
     - result
   * - routed top
     - 1
     - EQUIVALENT, 27 s (29 s on a second run)
   * - routed top, ``rec_out_valid``'s output buffer (``output411``) made an
       ``OR2x2`` with ``test_mode`` as its second input
     - 1
     - NOT-EQUIVALENT, exit 1, 22 s: the target fails
   * - the same faulty netlist
     - 0
     - EQUIVALENT, 27 s, as it must

The copy that holds the partitions' ``scan_in`` pins stops unless it finds
exactly four of them; on a netlist with none it stopped with ``0 partition
scan inputs, not 4``. With a budget of 600 s the checker searched for a
register relation until the budget ran out and gave no answer (exit 2), so
the job allows 1,500 s.

On the release 1.3 layouts, from copies of the ECO-stage databases of both
grades' tops, with 4 threads while other runs kept the machine's load near
24:

.. list-table::
   :header-rows: 1

   * - netlist
     - ``test_mode``
     - result
   * - routed 800-MHz top
     - 1
     - EQUIVALENT, 77 s (86 s with the netlist and the reference written)
   * - routed 900-MHz top
     - 1
     - EQUIVALENT, 58 s (66 s with the netlist and the reference written)

Not checked
-----------

Scan shift, where the netlists' chains have no counterpart in the RTL, and
the top's placed netlist. The top's proof is not part of ``make ci``, since
it needs the routed top. ``make checks`` runs it.
