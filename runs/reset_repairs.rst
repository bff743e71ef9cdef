Reset repairs and the partition channel
=======================================

Three faults of release 1.5's head were mended together, and the block was
laid out again at both grades in release 1.5's release run ("Fiesole-RXE
releases", section Release 1.5).

Table write left running by an AXI4-Lite reset
----------------------------------------------

An AXI4-Lite reset clears the slave's own wait for a table command, while the
table sequencer carries the command on to its end in the core domain. The
write channels opened again on the slave's wait alone, so a ``CONTROL`` write
offered through the reset was taken while the row was still being written,
and records were scanned against a row in the middle of its write. The
partition's assertion ``table_while_idle`` fired.

The write channels (``s_axil_awready``, ``s_axil_wready`` and the start of a
write) now also stay closed while the sequencer is busy (commit
``c695a58``). A command that a reset left running therefore keeps every
write out until the row is written, and a ``TABLE_COMMAND`` write can no
longer meet a running command, so its refusal for one went.

``STATUS`` during a core reset
------------------------------

The substitution unit's idle register reset to 0, so ``IDLE`` read 0 through
a core reset on an idle block (``STATUS`` 0x2). It now resets to 1
(``c695a58``). A probe of the interface's figures then found that the read at
the first edge at which ``CORE_RESET`` reads 1 still returned the old
``IDLE`` when records were in the block, since the core's registers reset one
AXI4-Lite cycle after the slave sees the reset. ``STATUS`` now returns
``IDLE`` 1 and ``TABLE_BUSY`` 0 whenever it returns ``CORE_RESET`` 1
(``6a97958``). With that, the idle register's reset value no longer shows at
the ports, so a mutant of it would survive as an equivalent one.

The top's reset bench (``tb/rxe_top_reset_tb.sv``, an extra bench of both top
configurations) was run through the sign-off command's coverage group on
each RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``class_map_reset``
     - ``rules_reset``
     - ``core_reset_status``
   * - before the repairs (``9a99560``), 800 and 900 MHz
     - assertion ``table_while_idle`` fails
     - assertion fails
     - BENCH FAIL, ``STATUS`` 0x2 during a 6-cycle reset
   * - ``c695a58``'s slave with ``9a99560``'s substitution unit
     - BENCH PASS
     - BENCH PASS
     - BENCH FAIL, ``STATUS`` 0x2 during a 6-cycle reset
   * - ``9a99560``'s slave with ``6a97958``'s other units
     - assertion fails
     - assertion fails
     - BENCH FAIL (the part with records flowing)
   * - ``c695a58``
     - BENCH PASS
     - BENCH PASS
     - BENCH FAIL, ``STATUS`` 0x2 at the first read in reset, records flowing
   * - ``6a97958`` and later
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

With the assertion compiled out, the bench's port checks still fail all 48
rewrites of each run on ``9a99560``, but its record check alone finds only
11 records of 1,920 that match neither row in the class-map run and none in
the final-rules run. ``STATUS`` is read every eight core cycles, so a write
taken in the last cycles of a command is caught by the records or the
assertion, not by the reads.

The partition channel
---------------------

The top's floorplan rounded its row count up, so the channel between the
stacked partitions came out wider than the 10 um that the requirements
allow, and the floorplan check did not measure it. The rows are now rounded
down (commit ``78c008d``): 875 rows, a core 236.25 um high and a die 238.41
um high. The check measures the gap between the two partitions of each side
and fails one that is wider than the level's channel width.

On the routed top of the release run it reads::

    channel west: 9.94 um between the partitions (at most 10.00 um)
    channel east: 9.94 um between the partitions (at most 10.00 um)
    CHECK PASSED: /var/cache/rxe/rel15-build/rxe_top/eco/eco.def

With ``u_engine1`` moved 0.4 um north in a copy of that DEF, it fails::

    channel west: 10.34 um between the partitions (at most 10.00 um)
    FAIL: the west channel is 10.34 um wide, outside 0 to 10.00 um
    CHECK FAILED: 1 failures in /var/cache/rxe/chk/bad.def

The lower partitions stand at y = 1.152 um, on the placement grid just above
the core's edge, so the channel is 9.94 um and not the 9.99 um that the row
count alone gives. The bump sources did not change with the 0.27-um lower
die.

Slews of the test nets at the top
---------------------------------

The first release run, on ``6a97958``, passed the partition's sign-off at
both grades, but the 800-MHz top failed ``electrical``:

.. code-block:: text

    fail slew/func/SS: 2 pins over; worst u_engine3/test_mode 0.3514 ns (at most 0.3199), u_engine1/test_mode 0.333 ns (at most 0.3199)

A ``BUFx6f`` at (190, 70) um drove the ``test_mode`` pins of both north
partitions over about 200 um of wire. The flow holds ``scan_en`` and
``test_mode`` by case analysis in the function mode, and its timer reports no
slew on a constant net, so only the repair at global route, which lifts the
case analysis, had buffered the net, on estimated wires. Sign-off checks the
slews of those nets on the routed wires in every mode.

The timing ECO stage now counts and repairs the limits of the two nets with
their case analysis lifted, and repairs every slew to 10% under its limit
(commit ``0a0f51b``). Without the margin, a buffer that the stage added on a
repaired net ended at 325 ps against 320 once routed. On the 800-MHz top of
``6a97958`` the stage then found three slew violations, changed 16 cells and
25 nets, and left none; in the release run it did the same at 800 MHz, and
found nothing to repair at 900 MHz. Both tops then passed ``electrical``.

What was not checked
--------------------

* The reset bench reads ``STATUS`` every eight core cycles and does not run
  at gate level.
* The idle register's reset value in the substitution unit no longer shows at
  the ports, as said above.
