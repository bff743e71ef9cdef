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

The gated top (release 1.5)
---------------------------

On the gated top of release 1.5 the single proof found no relation between
the routed netlist's registers and the RTL's. On the 800-MHz top of the
release run (``make signoff`` on a clean checkout of ``d14e2cf``), with 2
threads, it ended with exit 2 after 2,963 s of a 3,600-s budget: ``no
relation between the registers was found``. The first full build of
``4b775ef`` had ended the same way at both grades, after 1,339 and 1,335 s of
1,500. Netlists of the same layout at each stage located the cause:

.. list-table::
   :header-rows: 1

   * - netlist against the RTL, ``test_mode`` 1
     - result
   * - synthesized top
     - EQUIVALENT, 12 s
   * - placed top, scan flops stitched and 35 clock gates cloned
     - exit 2 after 800 s of 900
   * - placed top with the 35 clones merged back into their originals
     - still searching after 540 s of 900 (stopped)
   * - top after the clock tree
     - exit 2 after 832 s of 900
   * - routed top against the synthesized top, registers paired by name
     - exit 2 in 66 s: only the 35 cloned gates have no partner
   * - the same, with each clone taken to power up as its original
       (``cloned_gates: allow``)
     - EQUIVALENT, 8 s

The checker's search for a register relation fails once the scan flops and
the gates' placement come in, while the names survive the flow. ``make
equiv-top-test`` therefore runs two proofs from commit ``d53f6d7``: the
synthesized netlist against the RTL, registers free after both resets, and
the routed netlist against the synthesized one, register by register, with
each copy of a clock gate taken to power up as its original. In test mode a
gate passes the clock from its first low phase on, whatever its latch held,
so that assumption only covers the first half cycle after power-up, which
the resets of the first proof cover.

On the release run's tops, from a worktree with the layouts of ``d14e2cf``
and 4 threads:

.. list-table::
   :header-rows: 1

   * - top
     - synthesized against RTL
     - routed against synthesized
   * - 800 MHz
     - EQUIVALENT, 17 s
     - EQUIVALENT, 9 s
   * - 900 MHz
     - EQUIVALENT, 20 s
     - EQUIVALENT, 10 s

An ``AND2x2`` made an ``OR2x2`` in a copy of each netlist fails each proof:
the synthesized netlist against the RTL with NOT-EQUIVALENT (exit 1), and the
routed netlist against the synthesized one with exit 2, ``data differs, with
registers that no name pairs``, at ``u_subst.u_setup.span_ready[0]``. The
release run itself ran the single proof of ``d14e2cf``, which was stopped a
few minutes in at both grades after the runs above, so that check failed
there.

Not checked
-----------

Scan shift, where the netlists' chains have no counterpart in the RTL, and
the top's placed netlist. The top's proof is not part of ``make ci``, since
it needs the routed top. ``make checks`` runs it.
