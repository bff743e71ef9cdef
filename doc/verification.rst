Fiesole-RXE verification
========================

Fiesole-RXE is checked against a reference model written in Python. The
model scans records with the same tables that software writes, applies the
final rules and the templates, and gives the span report, the output beats
and the counters of every record. A generator compiles five rule sets into
tables, builds test cases from them, and writes the model's answers beside
each case. Two testbenches play the cases, one into the engine partition
``rxe_engine`` and one into the block ``rxe_top``. Assertions in the RTL watch
the internal rules during every simulation. Own checks and the sign-off cover
the netlists and the layout.

This page tells you how to run each part and what has been run so far. The
required behaviour is in the interface specification, and the failing cases
that the design was changed for are in the design review.

Reference model
---------------

``model/rxe_model.py`` is the model of the block as seen at its ports. It
encodes table rows (parity included), scans a record byte by byte as the
interface specification gives in section Scanning, applies the final rules,
expands the template, splits records into beats by the malformed-input
rules, and keeps the six counters. ``model/rxe_dfa.py`` compiles a rule set,
written as a pattern with numbered groups, into a tagged DFA and its class
map, transition table, final rules and template row.

``model/gen_cases.py`` compiles the five rule sets below. Before it writes a
case, it checks each compiled rule set against Python's ``re`` on about
1,900 strings (valid tokens, near misses, random text and random bytes), and
it checks every record of every well-formed case the same way. A record
agrees only when the match, every group's start and end, and the rewritten
record are the same as ``re`` gives.

.. list-table::
   :header-rows: 1

   * - rule set
     - pattern
     - replacement
     - template index
   * - ``date``
     - ``yyyy-mm-dd``, three groups
     - ``dd/mm/yyyy``
     - ``0x05``
   * - ``kv``
     - ``key=value``, lower-case key, alphanumeric value
     - ``value=key``
     - ``0x2A``
   * - ``email``
     - ``local@domain.tld``, the domain as group 1
     - ``@domain.tld``
     - ``0x13``
   * - ``ip``
     - four dotted octets of 1 to 3 digits
     - the first three octets, then ``.0``
     - ``0x3E``
   * - ``mac``
     - six groups of two lower-case hex digits joined by ``:``
     - groups 6, 5 and 4 joined by ``:``, then ``-`` and groups 2 and 1
     - ``0x31``

The other rule sets leave tags 10 to 13 (groups 5 and 6) out of the output,
so ``mac`` is there for them. The generator stops when a transition entry of
``mac`` writes tag 11, 12 or 13 with operation 1, because a fault in the
tag decode of operation 0 shows in the output only through tags that
operation 0 writes. Its seed puts all three in operation 0.

Cases
-----

The cases live in ``tests/cases``, one folder each. The document Test cases,
in that folder, gives the format of each file. The files are generated. To make them
again, run::

    python3 model/gen_cases.py tests/cases

The generator is seeded, so it writes the same files every time.

.. list-table::
   :header-rows: 1

   * - case
     - rule set
     - records
     - contents
   * - ``patterns_date``, ``patterns_kv``, ``patterns_email``, ``patterns_ip``
     - each its own
     - 300 each
     - mixed text of 0 to 256 bytes, about half with a match
   * - ``lengths``
     - ``kv``
     - 70
     - 0, 1, 2, 3, 15, 16, 17, 31, 32, 33, 100, 254, 255 and 256 bytes, with
       the match at the start, the end and inside; two 0-byte records in a
       row; 257 and 300 bytes; 16, 48 and 256 bytes followed by an empty last
       beat
   * - ``malformed``
     - ``kv``
     - 35
     - last beats with a non-contiguous keep, short keeps on beats before the
       last, seventeen 1-byte beats, records over 256 bytes, and a changing
       ``rec_in_row`` after the first beat
   * - ``parity``
     - ``date``
     - 260
     - seven planted parity faults (class map, transition entries, final
       rules), each of which marks at least one record; clean and matching
       records too
   * - ``workload``
     - ``date``
     - 400
     - 256-byte records, one in eight with a match
   * - ``tput16``, ``tput32``, ``tput80``
     - ``date``
     - 400 each
     - records of 16, 32 and 80 bytes, one in eight with a match
   * - ``backpressure``
     - ``email``
     - 200
     - two 0-byte records first, then records of 0 to 256 bytes with many
       short ones
   * - ``slots``
     - ``kv``, with state 0 accepting
     - 560
     - 32 rounds, round k holding k records of 256 bytes, a record of 0 bytes
       and a 48-byte record with an empty last beat; the final rule row of
       state 0 sets group 0 to 0 to 0, so a record of 0 bytes leaves as the
       template alone (``=``) with ``rec_out_match`` 1
   * - ``tags``
     - ``mac``
     - 160
     - mixed text of 0 to 256 bytes, 99 of them with a match

Testbenches
-----------

Both benches read a case's files at run time, program the tables through the
port of their level, play the traffic, and check every result against the
case. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints a line
for each step. A run that measures a figure prints it as ``FIGURE name
value``. Both benches take the clock period as ``+period_ns`` (1.25 ns by
default) and the run as ``+test=name``.

Partition bench
~~~~~~~~~~~~~~~

``tb/rxe_engine_tb.sv`` drives the feed and configuration ports of
``rxe_engine`` as the top would. It keeps the two credits of every slot,
fills the bytes past each transfer's count with noise, and checks every span
report against ``spans.txt``: its buffer slot, length, match, error, template
index and all 16 tags. It also checks that reports of one slot come in order,
that a waiting report is held stable, that no report has ``span_match`` and
``span_error`` both set, that every credit comes back, and that every
configuration transfer gets exactly one ``cfg_rvalid``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - design review
   * - ``latency``
     - case ``lengths`` one record at a time with ``span_ready`` high; every
       table row read back from every lane; the staging row and the other
       addresses (``0x0008``, ``0x4000``, ``0x4001``); the span latency, taken
       as the time from the last feed transfer to ``span_valid`` less the four
       cycles before the transition-table read, must be at most 8 cycles, and
       15 more bytes must cost 30 cycles
     - R9
   * - ``config``
     - table writes to every lane, reads of missing lanes, reads mixed with
       staging accesses, the unused addresses and the staging row, then case
       ``patterns_kv`` scanned with ``span_ready`` random on the tables as
       restored
     - 
   * - ``patterns``
     - the four pattern cases, spread over all slots, with ``span_ready``
       random in two of them and 30% feed gaps in one
     - 
   * - ``lengths``
     - cases ``lengths`` and ``malformed``
     - R4, S2
   * - ``parity``
     - case ``parity`` with ``span_ready`` random
     - 
   * - ``stall``
     - case ``backpressure`` with its first 24 records on one slot and
       ``span_ready`` low for 200 to 800 cycles at a time, so that done copies
       stay full behind 0-byte records
     - S3
   * - ``throughput``
     - cases ``tput16``, ``tput32`` and ``tput80`` at full feed rate
     - 
   * - ``workload``
     - case ``workload`` at full feed rate; prints ``FIGURE cycles``
     - 

The latency assertion of ``rxe_engine`` is active in every run.

Gate check
~~~~~~~~~~

The partition has a second bench for the mutant check, set as an extra bench
in the partition's sign-off configuration. It is the partition bench with
``tb/rxe_engine_gate_check.sv`` added and runs ``lengths`` alone. That file
binds a check to every clock gate cell (``ICGx1_ASAP7_75t_L``), which fails
the run when a gated clock rises while ``clk`` is low or later than the
rising edge of ``clk``. The run also fails when no gate cell was bound or a
bound gate never opened. The check is bound to the cell and not to
``rxe_clock_gate``, because the mutant check simulates a flattened copy of
the RTL that keeps the cells but not the wrapper. It stands in a bench of its
own because the design's own bench must not reach inside the design. The
sign-off counts an extra bench in the mutant and coverage checks, but not at
a release.

The check was seen to fail on three bad inputs, each in a scratch copy:

.. list-table::
   :header-rows: 1

   * - bad input
     - result of run ``lengths``
   * - the clock of lane 3's tag-file gate inverted by hand in the RTL
     - gated clock of ``u_lane3`` rose at 21.250 ns while ``clk`` was low
   * - a gate cell model whose output rises 0.1 ns late
     - gated clock of ``u_lane0`` rose at 21.975 ns, after the rising edge
       of ``clk`` at 21.875 ns
   * - the bind to the gate cell removed
     - no clock gate cell was found to check, and the sign-off's mutant
       check stops with an error before any mutant, because the run fails
       with no mutant on

Top bench
~~~~~~~~~

``tb/rxe_top_tb.sv`` drives both record streams and the AXI4-Lite slave of
``rxe_top``. It programs the tables through the register map, sends the
case's beats with random gaps, takes the output with a random
``rec_out_ready``, and compares every output beat with ``out.txt`` by row
index, since records leave in completion order. It checks the counters
against ``counters.txt`` after every case. A protocol monitor checks the
valid and ready rules of both streams and of every AXI4-Lite channel, that no
ready is 1 while its logic is in reset, and that nothing is unknown after
reset. The top bench also takes ``+seed``, ``+cases`` (the folder of the
cases) and ``+watchdog`` (core cycles before the run is stopped).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - design review
   * - ``patterns``
     - the four pattern cases, 10% input gaps, output ready 80%
     - 
   * - ``lengths``
     - cases ``lengths`` and ``malformed``, 20% gaps, output ready 90%, with
       the partitions' latency assertion active
     - R4, S2, S6
   * - ``parity``
     - case ``parity`` at full rate
     - 
   * - ``workload``
     - case ``workload`` at full rate; prints ``FIGURE bytes_per_cycle`` over
       records 64 to 336, which sign-off holds to at least 15.5
     - R2
   * - ``tput16``, ``tput32``, ``tput80``
     - the same for 16, 32 and 80 bytes, each held to its floor (12.0, 14.0
       and 14.5 bytes per cycle) as the plan gives in section Throughput
     - R1
   * - ``backpressure``
     - case ``backpressure``, 30% gaps and output ready 50%; 2,000 cycles of
       ``rec_out_ready`` low, after which the input must have stopped; ``ENABLE``
       cleared for 600 cycles under traffic, during which no first beat may be
       taken
     - R3
   * - ``core_reset``
     - ``rst_n`` while both streams are inside a record: both ports close
       within four core cycles, records in flight are dropped, counter reads
       and table commands get SLVERR during the reset, the first counter read
       is served within 40 core cycles of the release, later records match
       with the tables kept; then a table read and a table write cut by
       ``rst_n`` end with SLVERR and leave ``TABLE_DATA`` and the tables usable
     - R6, R7, R8, S1
   * - ``axil_reset``
     - ``axil_aresetn`` while a record arrives: registers return to their
       reset values, the record is taken to its last beat, no new record
       starts until ``ENABLE`` is set again; then a table write cut by the
       reset, during which ``TABLE_BUSY`` stays 1 until the command ends and
       the new row is whole in every lane
     - R8, S4
   * - ``registers``
     - reset values, byte strobes, SLVERR on unmapped and read-only
       addresses, read-back of every table in lanes 0, 5, 10 and 15, row
       numbers above 63 on tables of 64 rows, refused commands (bad code,
       ``ENABLE`` 1, records in the block), ``STATUS`` polled during a table
       write, and a read and a write of one register in one cycle
     - 
   * - ``slots``
     - case ``slots``, each round sent from an idle block: its records of
       256 bytes and its record of 0 bytes at full rate, then the 48-byte
       record held for 150 to 210 cycles after its first beat and again
       before its empty last beat. Both short records thus meet every number
       of busy lane slots from 0 to 31, and together the rounds place each of
       them on all 32 lane slots
     - 

The counter clear's tests are part of these runs in the top bench
(``tb/rxe_top_tb.sv``), and every sign-off of ``rxe_top`` runs them. In
release 1.4 they came with the clear's patch and ran only on the ECO'd top.
The ``registers`` run expects OKAY for a counter write, where release 1.3's
bench expected it to be refused.

.. list-table::
   :header-rows: 1

   * - run
     - tests of the counter clear
     - design review
   * - ``registers``
     - each strobe (none, 0001, 0010, 0100, 1000, 1111) on a non-zero
       counter; a read in the clear's AXI4-Lite cycle returns the old value
       and one a cycle later 0; an event counted one core cycle before the
       clear, in its core cycle and one after (the counter reads 0, 1, 1);
       ``MATCHES`` cleared while ``RECORDS_OUT`` counts in the same cycle
     - C4
   * - ``lengths``, ``parity``
     - each counter cleared while idle, the other five unchanged; clears of
       every counter in mid-traffic with a read in the clear's cycle, the
       counts before and after each clear checked exactly
     - 
   * - ``core_reset``
     - counter writes during the reset, with and without strobes, get SLVERR;
       ``rst_n`` moved one core cycle at a time against a counter write and a
       ``STATUS`` read, across the cycle in which ``CORE_RESET`` rises and the
       first one after it falls: the write is refused exactly when the read
       shows ``CORE_RESET`` at 1
     - C4
   * - ``axil_reset``
     - a counter write offered during the AXI4-Lite reset is not taken; a
       clear held across the reset's end is served after it; a clear taken at
       the first or second edge after ``axil_aresetn`` falls still clears
     - 

Each of these faults, planted one at a time in release 1.4's RTL of the
clear, failed at least one run: a clear that lasts two core cycles, no
clear, a clear that loses the event of its cycle, a clear one core cycle
late, and a write response that ignores the core reset. One term is not
observable: with the core-reset condition taken out of the clear request,
every run still passes, because the core reset holds the counters at 0 and
nothing is counted before ``CORE_RESET`` falls.

Running the benches
~~~~~~~~~~~~~~~~~~~

The sign-off builds each bench and runs every run that its design
description lists. To run the benches of both levels, with the source checks
and the mutant check, use::

    make signoff-ci

The reports go to ``build/signoff/ci-rxe_engine`` and
``build/signoff/ci-rxe_top``. To run the benches of one level alone, use
``signoff run signoff/rxe_top.toml --only bench`` (or the partition's file).
The group bench runs the design's own bench alone, and the partition's gate
check runs in the groups mutants and coverage.

Release 1.5 adds five testbenches beside the locked ones, all in ``tb/``:

.. list-table::
   :header-rows: 1

   * - testbench
     - runs
     - what it checks
   * - ``rxe_engine_gating_tb.sv``
     - ``+seed=1``, ``+seed=2``
     - the partition on a rule set of its own that writes every tag with
       offsets over the whole byte range, with feed pauses, span port stalls,
       table read-backs while idle and a reset in mid-traffic; an extra bench
       of both partition configurations
   * - ``rxe_top_gating_tb.sv``
     - ``window``, ``malformed``, ``parity``, ``tags``
     - the gated register groups at the top (``TABLE_DATA`` bytes kept
       through a core reset and cleared by an AXI4-Lite reset, counters
       cleared by a core reset alone, every feed queue entry used), the
       case ``tags``, and at the end of each run 12 cycles with
       ``test_mode`` at 1, in which a check bound to every clock gate cell
       requires its clock to rise at every edge; an extra bench of both top
       configurations
   * - ``rxe_top_reset_tb.sv``
     - ``class_map_reset``, ``rules_reset``, ``core_reset_status``
     - a class-map and a final-rules write left running by an AXI4-Lite
       reset, at every reset offset of 0 to 7 core cycles after the command
       and every length of 8 to 13, with a ``CONTROL`` write offered through
       the reset and records waiting (cases ``rewrite_old``,
       ``rewrite_class`` and ``rewrite_rules``): no write or first beat is
       taken while ``STATUS`` reads ``TABLE_BUSY`` 1, every record leaves as
       under the old or the new row, and as under the new row once
       ``TABLE_BUSY`` reads 0; and core resets of 6 to 36 cycles on an idle
       block and with records flowing, through which every ``STATUS`` read
       that shows ``CORE_RESET`` returns 0x3; an extra bench of both top
       configurations
   * - ``rxe_engine_idle_tb.sv``, ``rxe_top_idle_tb.sv``
     - one run, ``+idle_cycles=N``
     - reset, table loading, then 2,000 idle core cycles; they give the
       activity of ``make power-idle`` and are not sign-off benches

The own benches of each level share one harness, ``tb/rxe_top_harness.sv``
and ``tb/rxe_engine_harness.sv``: the port signals, the instance, the clocks,
the verdict tasks, and at the top the AXI4-Lite master and the loading of the
test cases. Each is listed first in the file lists of its extra benches and
of the idle power runs. The locked benches keep their own.

Extra benches count in the coverage and mutant checks, but not at a release,
where only the design's own bench counts.

Assertions
----------

The RTL holds these assertions. A run fails when one fires. Most are
disabled while their reset is 1 or unknown.

.. list-table::
   :header-rows: 1

   * - module
     - assertion
     - rule
   * - ``rxe_buffer``
     - ``bank_single_access``
     - at most one access on each bank in a cycle
   * - ``rxe_distributor``
     - ``slot_returned_once``, ``skid_no_overflow``, ``slot_count_in_range``
     - a buffer slot is freed once, the input skid buffer never overflows,
       the free-slot count stays in range
   * - ``rxe_feed``
     - ``credit_in_range``, ``current_matches``, ``queue_no_overflow``
     - no slot gets a third credit, the arriving record's slot is the one
       the distributor names, the queue of waiting records never overflows
   * - ``rxe_subst``, ``rxe_subst_setup``, ``rxe_subst_pack``
     - ``read_banks_differ``, ``template_port_free``, ``credit_bound``,
       ``span_queue_room``, ``record_take_valid``, ``slot_write_free``
     - the two reads of a cycle use different banks, a table command never
       meets a template read, the packer's credits and the span queue stay in
       range
   * - ``rxe_table_sequencer``
     - two, unnamed
     - configuration answers come only to a transfer that was sent, and the
       command request is low when the core reset falls
   * - ``rxe_lane``
     - ``transfer_with_credit``
     - the sender never fills a full input buffer
   * - ``rxe_engine``
     - ``span_latency``, ``span_latency_late``
     - the report of an uncontended record is valid within 8 cycles of its
       last transition-table read (see the interface specification, section
       Spans)
   * - ``rxe_engine``
     - ``table_while_idle``, ``lanes_supported``
     - table transfers come only while the partition is idle, and
       ``LANES`` is 4 or 5

Mutants
-------

The sign-off's mutant check plants one fault at a time in the RTL (a bit of
an operator, condition, constant or register inverted or stuck, or a lost
reset) and runs every bench run of the level against it, the partition's
gate check included. It reads the RTL without its assertions, so only a
bench can catch a mutant. A mutant is caught when a run fails or hangs. Each
level draws 30 mutants over all modules and 20 more in control logic. A
mutant that survives is answered with a new test, or it stays listed with the
reason why no test can catch it.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - ``rxe_top``
     - 29 of 30 (96.7%, at least 85%); 26 of 30 (86.7%) by the design's own
       bench alone
     - 19 of 20 (95%, at least 70%); 17 of 20 (85%) by the design's own
       bench alone
     - ``u_subst.issue_fill_low``, ``u_subst.needs_read_b``
   * - ``rxe_engine``
     - 30 of 30 (100%, at least 85%); 29 of 30 (96.7%) by the design's own
       bench alone, which is what counts at a release
     - 20 of 20 (100%, at least 70%)
     - none; at a release, the tag-file clock gate of lane 3

Two earlier survivors at the top are caught by the run ``slots``. The first
held the feed's ``request_kept`` at 1 on lane slot 31 (``rtl/rxe_feed.sv``
line 306), so that the slot asks for a word that is not yet released. Only a
record that arrives slowly while the other 31 lane slots are busy shows it,
and the run sends such a record with output wrong at row ``478b``. The second
held ``t_marker`` at 0 in lane 2 of engine 3 (``rtl/rxe_lane.sv`` line 273),
so that a record of 0 bytes leaves that lane in a state other than 0. It
needs a record of 0 bytes on that lane and a final rule row of state 0 that
differs from those of the states after one byte. The case ``slots`` has both,
and row ``7950`` leaves empty instead of as the template.

The clock gates of release 1.5 moved the draw at the top, and four new
survivors are caught by the top's gating bench (``tb/rxe_top_gating_tb.sv``),
an extra bench that counts in the mutant and coverage checks but not at a
release.

.. list-table::
   :header-rows: 1

   * - mutant
     - why the other runs miss it
     - caught by
   * - operation 0's compare of its destination with tag 12 inverted in lane 1
       of engine 0 (``rtl/rxe_tag_file.sv`` line 59), so that operation 0
       writes tag 12 whenever it writes another tag, and never when it names
       tag 12
     - no case but ``tags`` carries tags 10 to 13 into the output
     - run ``tags``, row ``2326`` wrong at core cycle 16,383
   * - ``apply_slot`` held at 1 where slot 0 reads tag 11 in lane 2 of engine 3
       (``rtl/rxe_tag_file.sv`` line 39), so that slot 0 keeps slot 1's tag 11
     - as above
     - run ``tags``, row ``a29b`` wrong at core cycle 16,652
   * - the test enable held at 0 at the ``SE`` pin of the class map's gate in
       lane 2 of engine 0 (``rtl/rxe_clock_gate.sv`` line 10)
     - ``test_mode`` is 0 in every other run
     - run ``window``, the gate's clock does not rise at 1,325.625 ns
   * - the test enable of lane 3 of engine 3 held at 0 at every gate of the
       lane (``rtl/rxe_lane.sv`` line 151)
     - as above
     - run ``window``, as above at the lane's pending gate

Each run of that bench ends with ``test_mode`` at 1 and ``scan_en`` at 0 for
12 idle core cycles, in which a check bound to every gate cell wants each
gated clock to rise at every rising edge of its own clock. The check reads the
bench's ``test_mode``, not the gate's ``SE`` pin. The sign-off sets aside a
mutant that shows only when a gate's test pin rises, but its analysis does not
end on the top. The window is sound in the RTL, where ``test_mode`` reaches
only the gates' test enables. The sign-off runs extra benches in the mutant
and coverage checks alone, never in the gate-level simulation, so the window
never meets a netlist whose ``test_mode`` is held at 0. Played by hand on the
900-MHz top's final netlist, from a start of zeros, runs ``window`` and
``malformed`` passed, with the 252 gate cells of the four partitions bound;
the top's own gates are flattened there and carry no cell name. From a
random start both runs stopped in the first core cycle, because the bench
judges an output beat that comes before reset has acted, so the bench as it
stands is not fit for the gate-level simulation.

Two survivors remain at the top, and one in the partition is caught only by
the gate check. They are listed below with the argument for each. You can
check each one from the RTL named.

Bit 1 of ``reach_a`` in ``issue_fill_low``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds bit 1 of ``reach_a`` at 0 in the comparison
``reach_a >= 5'd16`` of ``rtl/rxe_subst.sv`` (line 596). ``reach_a`` is 5
bits wide, so the comparison is true exactly when bit 4 is set, and bit 1
takes no part in it. The mutant therefore changes no value in any cycle and
is equivalent. ``make check-mutants`` proves it with the equivalence checker.
The mutated substitution unit is synthesized, and the netlist is proved equal
to the RTL of the original and to the RTL of the mutant. Both proofs compare
all 1,567 points, among them 474 output bits and 265 SRAM pins, from the first
clock tick. All 5,787 register bits stay on both sides, and the registers pair
by function rather than by name. Together they make the original and the
mutant equal, and the second shows that synthesis kept the mutation. The
sign-off's own proof works on the whole top and gave no answer within its
time, so it still reports the mutant as a survivor.

Literal chunk in ``needs_read_b``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds ``!b_pool`` at 1 in ``needs_read_b`` (``rtl/rxe_subst.sv``
line 303). It acts only in a cycle in which chunk A ends its segment and
chunk B, from the same record, is a template literal. The original plans no
bank read for B then, and the mutant plans one. A literal segment carries
word 0, so the read goes to row 0 of the record's own buffer slot in the
record's start bank. B still takes its bytes from the template row, because
the align stage picks the literal for a literal chunk, and the data read are
never used. When A reads the same bank in that cycle, both reads are in one
slot and the OR of the two row addresses in ``rxe_buffer`` is A's own row, so
A's data are unchanged. The RTL assertion ``read_banks_differ`` fires on this
(run ``patterns``, at 18,093 ns), but the mutant check reads the RTL without
its assertions.

An extra bench cannot catch the mutant either. A check bound to the
substitution unit's read ports of the buffer (``sub_en``, ``sub_bank0`` and
``sub_bank1``) fails run ``patterns`` on the RTL with the mutation made by
hand, at 18,095.625 ns with both reads on bank 0 (rows 1 and 0). The
flattened copy that the mutant check simulates renames every net, however,
and only the top's ports, the macros, the clock gate cells and the memories
keep their names. The check has no unit to bind to there, so as an extra
bench it failed its own test that a unit was bound, and the mutant check
stopped in its run with no mutant on. When both reads fall on one bank, the
buffer's macros see one read with A's row, as in the original, so a check on
their pins cannot tell the two apart.

The extra read moves cycles in one of two ways:

1. When the distributor claims that bank for the input write (at least
   8 buffer slots free and a beat waiting), B is not taken in that cycle. It
   is taken one cycle later, and the record's later chunks and output beats
   can follow later.
2. Otherwise B is taken and the bank is in the plan for the next cycle. A
   write to that bank waits a cycle in the input skid buffer, and
   ``rec_in_ready`` falls if the skid buffer fills. A feed read of that bank
   waits a cycle, so a lane can get its word later and finish its scan
   later, and records can leave in another order.

The interface leaves each of these free. ``rec_in_ready`` can fall for a
cycle when the input write meets a substitution read on one bank, and the
interface does not say in which cycles the substitution unit reads. A feed
read waits on a busy bank, and the order is otherwise free. Records leave in
the order in which their scan completes. No latency bound applies at the
top. The only figures that the top must reach are the throughput floors of
the plan, section Throughput, on the workloads that it names, and the mutant
keeps them. The flattened RTL that the mutant check builds was simulated
with the mutant off and on. Every output byte, flag and counter was correct
in all twelve runs, and the runs gave these figures:

.. list-table::
   :header-rows: 1

   * - run
     - floor
     - original
     - mutant
   * - ``workload``
     - 15.5
     - 16.00
     - 16.00
   * - ``tput16``
     - 12.0
     - 12.73
     - 12.73
   * - ``tput32``
     - 14.0
     - 15.09
     - 15.22
   * - ``tput80``
     - 14.5
     - 16.00
     - 16.00

In the same comparison, 1,110 of the 1,200 records of run ``patterns`` end
in another cycle and 816 leave at another place in the order, while the
input waits in 453 cycles instead of 509. In runs ``lengths``, ``tput16``,
``registers`` and ``slots`` no record end and no input wait moves. No test
that the interface justifies can tell the mutant apart, so it stays a
survivor. Only a throughput floor could see it, and only on a workload for
which the plan sets none. On a trial stream of 400 matching 32-byte records of the
``email`` rule set, which is not among the cases, it lowers the input rate
from 14.73 to 14.54 bytes per cycle.

Tag-file clock gate of lane 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts the clock at the gate of lane 3's tag file
(``rtl/rxe_clock_gate.sv`` line 10), so that lane's tag registers and done
copies load at the falling edge in the middle of a cycle instead of at the
rising edge that ends it. It is equivalent in every cycle at the ports, for
these reasons:

1. Every input of the tag file, the gate's enable included, comes from
   registers of the rising edge, so it holds the same value at the falling
   edge as just before the next rising edge. The gate then latches the
   enable of the same cycle. Every write stores the same value, half a cycle
   earlier.
2. A slot's working tags are read only by the same slot's next byte in the
   apply stage, which comes at least two cycles later, because the two slots
   of a lane take alternate cycles.
3. A slot's done copy is read only by the lane pair's bus register, which
   loads it when the fixup unit moves the record into its apply stage. The
   done flag rises at the edge that ends the last byte's apply stage, the
   fixup grants in the next cycle and loads in the one after, so the load
   comes at least two cycles after the write. The copy is not written again before the fixup takes the
   record, because the lane holds the slot's next record end until then, and
   that end needs four more cycles to reach the apply stage.

Every reader thus samples the same value in every cycle, and no output of the
partition changes. The mutant changes timing alone, because the tag
registers would capture on a half-cycle path, which the timing checks of the
layout see and a simulation without delays does not. The sign-off's proof cuts clock
gates out and gave no answer. A simulation of the mutant beside the original
gave the same value on every output port in every cycle of all eight
partition runs.

The gate check (section Gate check) sees the clock itself and catches the
mutant. Lane 3's gated clock first rises at 21.250 ns, at a falling edge of
``clk``, and the run fails there. The design's own bench cannot hold this
check, so at a release, where only that bench counts, the mutant is still a
survivor.

Own checks
----------

The own checks cover what neither the benches nor the sign-off cover. Each
prints its progress, ends with PASS or FAIL, and fails when an input is
missing. Each was seen to fail on a planted fault in a small stand-in
design before it was applied to this one. Their outputs go to
``build/checks``. The checks of the top judge ``rxe_top``, the top that is
handed over. ``make signoff`` runs every one of them after the sign-off of
both levels. The last column gives the verdict in release 1.5's release run
(``make signoff`` at both grades on a clean checkout of ``d14e2cf``).

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - input
     - release 1.5 run (``d14e2cf``), both grades
   * - ``check-scan``
     - every chain of both levels shifts a pattern from ``scan_in`` to
       ``scan_out`` in simulation, with the chain's length and inversion,
       and every scan flop is on a chain
     - the final netlists
     - pass
   * - ``check-xprop``
     - no control output is unknown after each reset, in a four-state
       simulation from unknown registers, for the RTL and the synthesized
       netlist of both levels
     - RTL and ``synth.v`` of both levels
     - pass in all four steps
   * - ``check-slvt``
     - SLVT is at most 35% of the instances of each level
     - the final DEF, or the placed one before it exists
     - pass: 0.1% and 1.8% at 800 MHz, 0.2% and 2.8% at 900 MHz
   * - ``check-flat``
     - the top with the four partitions' netlists and parasitics in place of
       their timing views meets timing at SS and FF
     - final netlists and parasitics of both levels
     - pass: setup +112.7 and +109.3 ps at SS, hold +4.0 and +6.0 ps at FF
   * - ``check-rc``
     - resistance and capacitance per unit length of each routing layer, from
       the extracted parasitics against the flow's estimates, within 5%, and
       the check's own extraction within 2% of sign-off's in total capacitance
     - final DEF and parasitics of the partition
     - pass
   * - ``check-correlation``
     - the slack of the worst 200 endpoints at global route, less the
       global-route margin, against the slack of the extracted layout, within
       30 ps and at most 10 ps optimistic
     - global-route database, final netlist and parasitics of the partition
     - fail on 69 endpoints at 800 MHz and 21 at 900 MHz
   * - ``check-targets``
     - the floorplan targets of both levels: utilization band, macro
       orientations and halos, pin sides and layers, the scan chains and
       scan enable, and each chain's balance against its clock's mean
       (plan, section Scan), partition flops counted in the partition's
       layout, and the channel between the stacked partitions at the top
     - the final DEF, or the placed one before it exists
     - pass on the routed layouts; channel 9.94 um at both grades
   * - ``check-model``
     - setup and hold slack at every port of the top, at SS, TT and FF, from the
       hand-off models against the routed netlist with its sign-off
       parasitics, within 5 ps (the integration notes, section Port budgets)
     - hand-off views, final netlist and parasitics of the top
     - pass
   * - ``check-handoff-sdc``
     - each hand-off SDC of both levels and modes at SS, TT and FF, in a timer
       session of its own with only the hand-off netlist, SPEF and Liberty:
       the worst setup and hold slack against the sign-off figures, and
       every endpoint's slack against sign-off's, within 1 ps; endpoints
       whose path meets a partition pin are reported and not judged
       (integration notes, section Timing the block with its SDCs)
     - hand-off views of both levels, sign-off report and timing tables
     - pass. A budget 10 ps too large fails it at either level, and so does
       a reference register that is not in the netlist
       (``runs/handoff_sdc.rst``)
   * - ``check-mutants``
     - each surviving mutant listed as equivalent is proved equal to the
       unit that holds it by the equivalence checker (see section Mutants)
     - the RTL
     - pass. A planted mutant that drops bit 4 of ``reach_a`` instead fails
       (not equivalent, exit 1, at register ``issue_fill_low``)
   * - ``equiv-top-test``
     - the routed top equals its RTL with ``test_mode`` at 1, each partition
       a black box compared at its pins, in two proofs: the synthesized
       netlist against the RTL after the resets, and the routed netlist
       against the synthesized one register by register, each copy of a
       clock gate taken to power up as its original (run record
       "Equivalence in test mode", section The gated top (release 1.5))
     - the ECO stage's database of the top, the synthesized top and the RTL
     - the single proof of ``d14e2cf`` was stopped undecided; the two proofs
       of ``d53f6d7`` pass on the run's tops of both grades

Two own checks failed in release 1.5's release run. The correlation check
fails at both grades because global route reads output ports and long nets
of the partition more than 30 ps below their extracted slack (pending rows
``correlation`` and ``correlation_900``). The top's test-mode equivalence
failed because its single proof was stopped undecided; its two proofs pass
on the same layouts. The model check failed in the first release run of
release 1.0 (``9918c5a``), 5.9 ps pessimistic on the SS hold of
``s_axil_bready``; the models are now written with a gate's joined inputs
timed one by one, as sign-off times them, and it passes (see
``runs/model_check.rst``).

``check-xprop`` ran all four steps in the release 1.5 run (``d14e2cf``).
Neither the RTL nor the synthesized netlist of either level shows an unknown
control output, the partition in 403 checked cycles and the top in 683 cycles
of each of its core-reset and AXI4-Lite-reset cases.

``make check-placed-engine`` and ``make check-placed-top`` check the placed
layout of each level for unconstrained endpoints, constraints that match
nothing, macros outside the core or off their grid, and supply pins on no
net. Both levels pass on the first placement.

Sign-off
--------

The sign-off command judges the design against its configuration in
``signoff/``. Its checks are not part of the project, and you only run them.

.. list-table::
   :header-rows: 1

   * - command
     - what it runs
   * - ``make signoff-ci``
     - the groups lock, design, bench, mutants and coverage of both levels
   * - ``make early``
     - lock, taps and constraints of both levels on their placed DEFs
   * - ``make ci``
     - ``signoff-ci``, synthesis, floorplan and placement of the partition,
       its placed-design check and its equivalence with the RTL, placement of
       the top, ``early`` and ``check-targets``; this is what continuous
       integration runs
   * - ``make signoff``
     - both levels to GDS, the full sign-off of each, the hand-off views and
       every own check. ``SIGNOFF_FLAGS=--record`` writes the figures of both
       sign-off runs to ``runs/signoff.csv``
   * - ``signoff run signoff/rxe_top.toml``
     - every check of the top, routing, power, DRC and LVS included; the
       partition's file likewise

Results so far
--------------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit ``0fc4c73`` (release 1.1). It built both levels to GDS,
ran the full sign-off of each, wrote the hand-off views and ran every own
check. Its layouts and netlists equal those of release 1.0 (``9d86bc5``)
byte for byte, and so do its sign-off figures.

.. list-table::
   :header-rows: 1

   * - what
     - result
     - run
   * - full sign-off of the partition
     - SIGNOFF PASS, 28 checks passed and 6 not applicable (frozen, antenna,
       rebuilt, levels, faults, record). Setup +109.0 ps at SS, hold +8.2 ps
       at FF, 48.95 mW on the workload at TT, static IR drop 0.67% on VDD and
       0.72% on VSS against 1.0%, no DRC violation in the 51 of 252 windows
       checked (26,138 markers of 11 rules that the platform's own blocks
       also break are not judged), and the routed netlist proved equal to
       the synthesized one and to the RTL with ``scan_en`` and ``test_mode``
       at 0
     - release run, ``0fc4c73``
   * - full sign-off of the top
     - SIGNOFF PASS, 29 checks passed and 5 not applicable (frozen, antenna,
       rebuilt, faults, record). Setup +140.1 ps at SS, hold +6.7 ps at FF,
       233.9 mW on the workload at TT, static IR drop 0.70% on VDD and 0.97%
       on VSS against 2.0%, no DRC violation in the 236 of 1,176 windows
       checked (205,584 markers of 16 such rules not judged), and the routed
       netlist proved equal to the synthesized one and to the RTL with scan
       held off
     - release run, ``0fc4c73``
   * - sign-off at the release bars, both levels
     - SIGNOFF PASS, ``rxe_engine`` 29 checks and ``rxe_top`` 30 checks
       passed, the record check included (every figure within 2% of
       ``runs/signoff.csv``); nothing open
     - ``signoff run signoff/NAME.toml --release`` on the release run's
       clone and build, ``0fc4c73``
   * - partition bench, all eight runs
     - pass; span latency 6 cycles; 99.7% of lines and 99.4% of branches
       covered
     - sign-off groups bench and coverage in the release run, ``0fc4c73``;
       the latency from run ``latency``
   * - top bench, all twelve runs
     - pass; 16.00 bytes per cycle on ``workload``, 12.73, 15.09 and 16.00 on
       ``tput16``, ``tput32`` and ``tput80``; 99.9% of lines and 99.7% of
       branches covered
     - sign-off groups bench and coverage in the release run, ``0fc4c73``
   * - gate-level simulation of the partition
     - pass: all eight runs on the synthesized and the final netlist, each
       from three random start states and from all ones, without cell delays
     - sign-off group gatesim in the release run, ``0fc4c73``
   * - gate-level simulation of the top
     - pass: all twelve runs on the synthesized and the final netlist, each
       from three random start states and from all ones, without cell delays
     - sign-off group gatesim in the release run, ``0fc4c73``
   * - mutant check of the partition
     - pass; 30 of 30 and 20 of 20 caught, the tag-file clock gate of lane 3
       by the gate check; 29 of 30 and 20 of 20 by the design's own bench
       alone, which counts at a release; 584 s
     - sign-off group mutants in the release run, ``0fc4c73``
   * - mutant check of the top
     - pass; 29 of 30 and 19 of 20 caught, two survivors (see Mutants),
       1,605 s
     - sign-off group mutants in the release run, ``0fc4c73``
   * - flat timing of the top with the partitions in place
     - pass: setup +128.7 ps and hold +23.9 ps at SS, setup +369.1 ps and
       hold +6.7 ps at FF, no violation
     - ``check-flat`` in the release run, ``0fc4c73``
   * - unit R and C of the partition's routing layers
     - pass: resistance within 0.1% and capacitance within 4.0% (M6) of the
       estimates on M2 to M6, total capacitance within 0.1% of the sign-off
       parasitics
     - ``check-rc`` in the release run, ``0fc4c73``
   * - slack correlation of the partition
     - fail: differences from -65.8 to +12.3 ps over the 200 endpoints (mean
       -4.6 ps), 12 endpoints 34.0 to 65.8 ps pessimistic and one 12.3 ps
       optimistic, all of them on ``span_tags`` or its registers
     - ``check-correlation`` in the release run, ``0fc4c73``
   * - scan flush
     - pass: the partition's four chains (1,631, 1,631, 1,631 and 1,630
       flops) and the top's twenty (1,892 or 1,893 flops on ``clk``, 377 on
       ``axil_aclk``) delivered every bit, and all 6,523 and 10,240 scan flops
       are on a chain
     - ``check-scan`` in the release run, ``0fc4c73``
   * - hand-off models of the top against its netlist
     - pass: largest difference 1.0 ps (setup) and 0.8 ps (hold) at SS,
       0.7 ps and 0.5 ps at FF, against 5 ps (5.9 ps at ``s_axil_bready`` in
       the first release run, ``9918c5a``)
     - ``check-model`` in the release run, ``0fc4c73``
   * - hand-off SDCs, each timed alone
     - pass: worst setup and hold equal to the sign-off figures at SS and FF
       in both modes at both levels, and every check off the partition pins
       within 0.03 ps of sign-off's
     - ``check-handoff-sdc`` in the release run, ``0fc4c73``
       (``runs/handoff_sdc.rst``)
   * - floorplan targets
     - pass: the routed partition at 55.9% against 55.5% to 56.5%, the top's
       19 chains on ``clk`` within 1,703.1 to 2,081.6 flops (mean 1,892.4) and
       its chain on ``axil_aclk`` at 377 within 339.3 to 414.7
     - ``check-targets`` in the release run, ``0fc4c73``
   * - SLVT share
     - pass: 0.1% in the partition (35 of 32,562 cells), 0.5% at the top
       (226 of 49,788 cells), tap, filler and decap cells and macros left out
     - ``check-slvt`` in the release run, ``0fc4c73``
   * - four-state reset check
     - pass in all four steps (see Own checks)
     - ``check-xprop`` in the release run, ``0fc4c73``
   * - proof of the equivalent mutant
     - ``fill_low`` proved by the equivalence checker, 1,567 points in each
       of two proofs, 4 s and 3 s
     - ``check-mutants`` in the release run, ``0fc4c73``
   * - equivalence of the placed partition with its RTL
     - proved in 55 s, scan held off
     - ``make equiv-engine``, on ``61f93b9``
   * - equivalence of the partition with its RTL in test mode
     - proved for the placed netlist (61 s) and the routed one (60 s) with
       ``test_mode`` at 1; a netlist with a fault that acts only in test mode
       fails it (``runs/equivalence_test_mode.rst``)
     - ``make equiv-engine-test`` on the release 1.0 run's build, ``9d86bc5``
   * - equivalence of the routed top with its RTL in test mode
     - proved in 27 s with ``test_mode`` at 1, partitions as black boxes and
       their ``scan_in`` pins at 0 on both sides; a netlist with a fault
       that acts only in test mode fails it
     - ``make equiv-top-test`` (``1bfc2fb``) on the release run's build,
       ``9d86bc5``
   * - placed-design check
     - pass at both levels, after the supply and macro fixes
     - ``make check-placed-engine check-placed-top``, on ``aa11a7f``
   * - early sign-off
     - lock, taps, constraints and constrained endpoints pass at both levels
     - ``make early`` on the first placement (``aa11a7f``)

Not yet run
-----------

These have not been run on the design, so nothing in this page or the plan
speaks for them yet:

* DRC in the windows that no draw took. Beside the release run's own draw,
  seeds 2 to 7 at the top and 2 to 5 in the partition passed on the release
  layouts (``runs/drc_seeds.rst``), but the draws overlap and the windows
  that they covered together were not counted;
* equivalence of either level in scan shift, where the chains have no
  counterpart in the RTL (both levels' routed netlists, and the partition's
  placed one, are proved in test mode).

Every slack figure on a path that starts or ends at an SRAM rests on the
SRAMs' single typical timing view, derated by 10%, so it is an estimate until
the SRAMs have a view per corner. Their power, and with it the IR drop, rests
on the assumed figure of each SRAM.
