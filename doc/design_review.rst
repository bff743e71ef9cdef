Fiesole-RXE design review
=========================

The plan was reviewed against the customer's requirements before design work
began, by reviewers who had no part in it and saw only the requirements and
the plan. Each finding below comes with the case that fails, and each fix is
now part of the plan and the interface specification. A second review of the
plan added findings S1 to S6. The last column names the test or run that covers
each finding. Rows T1 and T2 come from the first throughput runs, which changed the plan
again.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Word w of every record was in bank w mod 4, so the first word of every
       record hit bank 0. Records of 16 bytes at full input rate needed three
       bank-0 accesses each and gave 5.3 bytes per cycle (10.7 at 32 bytes,
       13.3 at 80).
     - serious
     - Each record gets a rotating start bank.
     - top bench runs ``tput16``, ``tput32`` and ``tput80``, each held to the
       floor in the plan (section Throughput)
   * - R2
     - Substitution made one read and one chunk per cycle, so a 256-byte
       record with a five-item template took 21 to 22 cycles for 16 output
       beats, and one match in eight gave 15.3 bytes per cycle.
     - serious
     - Up to two reads and two chunks per cycle, literal chunks without a bank
       access, and no idle cycle between records.
     - top bench run ``workload``, goal ``bench_bytes_per_cycle`` of at least
       15.5
   * - R3
     - The record length was sent with the first word, but a record is fed
       while it still arrives, so a 40-byte record whose source paused after
       its first beat ended at the wrong byte.
     - serious
     - Every transfer carries a byte count and a last flag, and the lane counts
       the length.
     - top bench run ``lengths`` (pauses of 150 to 210 cycles after the
       first beat of records of 40 to 100 bytes, with the block otherwise
       idle)
   * - R4
     - A 0-byte record had no feed word, no done copy and no span report, so
       its buffer slot leaked and 64 of them deadlocked the input. A 256-byte
       record with an empty 17th beat wrote into the next slot.
     - serious
     - Length is counted in bytes, empty beats and bytes past the 256th are
       not written, and a 0-byte record is one transfer of count 0 that yields
       a done copy and a report.
     - top bench run ``lengths`` (0, 1, 16, 17, 255, 256 and 257 bytes,
       256 bytes with an empty last beat, two 0-byte records in a row)
   * - R5
     - Choosing ``LANES`` by instance count alone could pick 3, which caps the
       block at 12 bytes per cycle.
     - serious
     - ``LANES`` is chosen from 4 and 5.
     - trial synthesis record in runs, with the count at each value
   * - R6
     - A core reset in mid-record left the source holding the rest of a record,
       which became a new record under a valid row index, and the sink saw a
       record cut without its last beat.
     - serious
     - The record source and sink are in the core reset domain, as the
       integration notes state.
     - top bench run ``core_reset``
   * - R7
     - A table read under way at a core reset was never answered, so every
       later command was refused, and the AXI4-Lite side learned of the reset
       two cycles late.
     - serious
     - A command under way ends with SLVERR, and the AXI4-Lite side refuses
       core accesses while the core is in reset.
     - top bench run ``core_reset``
   * - R8
     - A ready register cleared on the same edge as its logic still took a
       beat in the first reset cycle, and the beat was lost.
     - minor
     - Ready registers clear from an earlier reset stage than their logic and
       open only after it.
     - top bench runs ``core_reset`` and ``axil_reset`` (valid held across
       reset)
   * - R9
     - Both ends of the 8-cycle span latency lie inside the partition, so the
       top bench could not measure it.
     - serious
     - An assertion in the partition checks the bound, and the partition has
       its own testbench.
     - partition bench run ``latency``, with the assertion active in every
       simulation
   * - R10
     - A core sized from synthesized area reached 58 to 62% after hold buffers
       and growth to routing, against 56%.
     - serious
     - The core is sized for routed area, 200.2 by 112.05 um from the first
       synthesis (the plan, section Floorplan derivation).
     - utilization of the first routed partition: 55.8% on a 205.0 by
       112.0 um core (run record on partition congestion)
   * - R11
     - With the fixup at the east end, about 1,500 wires crossed the east
       transition table, 90% of the tracks there.
     - minor
     - The fixup sits between the lane pairs, and each pair multiplexes its
       done copies onto one bus.
     - congestion map of the partition at global route (run record on
       partition congestion): the done copies and table reads crossing the
       tables overflowed M6 until each pair's multiplexer got a register of
       its own inside the pair
   * - S1
     - An asynchronously asserted copy of ``rst_n`` fed running AXI4-Lite
       logic, so a reset edge inside a setup window could leave a table
       command waiting for ever.
     - serious
     - The AXI4-Lite domain reads only clean core-domain reset stages, and
       the core logic enters reset two cycles after the stage that it reads.
     - top bench run ``core_reset`` (reset during table commands); the path
       is timed as an ordinary synchronous path
   * - S2
     - Seventeen beats of one byte each, only the last marked, wrote a 17th
       word into the next record's slot.
     - serious
     - Every beat before the last counts as 16 bytes whatever its mask, and a
       short mask is counted as malformed.
     - top bench run ``lengths`` (case ``malformed``)
   * - S3
     - A 0-byte record loaded the done copy in the slot's next cycle, ahead of
       the record before it, and one of the two was lost.
     - serious
     - A 0-byte record passes through the pipeline as an end marker and obeys
       the same stall.
     - partition bench run ``stall`` (a 0-byte record behind a record, with
       the done copy full)
   * - S4
     - An AXI4-Lite reset during a table write let the core finish the row
       with cleared data.
     - serious
     - The whole command is copied into core registers when it starts, it
       finishes after an AXI4-Lite reset, and its response is discarded.
     - top bench run ``axil_reset`` (reset during a table write)
   * - S5
     - The skew allowed between the two clock ports was not in the
       constraints, so a crossing that signed off at 0 ps could miss hold on
       the chip.
     - serious
     - The allowed skew (20 ps) is added to the uncertainty between the two
       clocks in both directions and every mode.
     - sign-off timing with the constraints of both modes
   * - S6
     - A record whose empty last beat arrived late was ended by a count-0
       transfer, which lost the match and broke the 8-cycle latency.
     - serious
     - The feed holds a record's newest word until the next byte-carrying beat
       or the last beat, so the last byte always travels with the last flag.
     - top bench run ``lengths`` (pauses of 150 to 210 cycles before the empty
       last beat of records of 16 to 288 bytes), with the partition's latency
       assertion active
   * - T1
     - The substitution reads rotate through the banks like the input writes
       and phase-locked with them, so the write lost its bank again and again.
       Each lost write was a lost input cycle, and the workload reached 13.55
       bytes per cycle.
     - serious
     - The write claims its next bank ahead of the substitution reads while
       at least 8 buffer slots are free (the plan, section Buffer).
     - top bench run ``workload`` (16.00), ``tput32`` and ``tput80``
   * - T2
     - The substitution unit takes its two chunks a cycle from one record
       only, so a matched 16-byte record with a seven-chunk template costs
       four cycles, and records of 16 bytes reach 11.65 bytes per cycle.
     - serious
     - The second chunk of a cycle may come from the next record (the plan,
       section Substitution).
     - top bench run ``tput16`` (12.73 against the floor of 12.0)

Review of the 900-MHz grade
---------------------------

The 900-MHz grade (core clock 1.111 ns, AXI4-Lite clock 2.222 ns) was
reviewed against its limits and the plan before its first run. Each finding
below comes with the case that fails and its fix. In the release 1.3 run
(``make signoff GRADE=900 SIGNOFF_FLAGS=--record`` on a clean checkout of
``0e9a05e``) every test in the last column passed: the ``sdc``, ``power``
and ``bench`` checks of both 900-MHz configurations, the floorplan and scan
targets check (56.4% routed), and the flow guide's margin table against
``flow/margins.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - Budgets computed as shares of the period fall under the locked
       budgets: 0.44 x 1,111 = 488.8 ps for the record output against
       489 ps, and 0.40 x 2,222 = 888.8 ps for AXI4-Lite against 889 ps. A
       core period computed as 1,111.1 ps exceeds the locked 1.111 ns. Each
       makes the constraints easier than the limits.
     - medium
     - The period is written as 1,111 ps and every budget as a whole number
       of picoseconds, as vars of the function mode of each configuration
       (``CORE_PERIOD_PS``, ``AXIL_PERIOD_PS``, ``RECORD_IN_BUDGET_PS``,
       ``RECORD_OUT_BUDGET_PS``, ``AXIL_BUDGET_PS``).
     - sign-off ``sdc`` check of ``rxe_top_900``
   * - G2
     - Design files at 1.25 ns put the workload of the bench and the power
       run 12.5% off the period at a 1.111-ns SDC, so the power check fails
       at both levels.
     - medium
     - Each level has a design file of the grade's own,
       ``designs/rxe_engine_900.json`` and ``designs/rxe_top_900.json``, at
       1.111 and 2.222 ns, named in its configuration. The flow's
       ``grade_vars.py`` refuses a design file whose periods differ from the
       constraints' vars.
     - sign-off ``power`` and ``bench`` checks of ``rxe_engine_900`` and
       ``rxe_top_900``
   * - G3
     - Removing about 1,800 ``HB1xp67`` cells (106 um2) at the 800-MHz
       outline leaves the partition 55.4% routed, under the plan's floor of
       55.5%.
     - medium
     - The core height is kept, and the floorplan stage derives the width
       for 56% from the grade's own cells, with the hold allowance
       (``hold_buffers_per_sram_input``) derived again for the grade.
     - floorplan and scan targets check (``make check-targets GRADE=900``)
   * - G4
     - The margin derivations of the flow guide and the plan do not add up
       to the values that the flow sets: the clock-tree margin is given as
       -20 + 30 = 10 ps in one and at least -20 + 36 = 16 ps in the other,
       against 35 ps, and the two quote different global-route spreads.
     - low
     - One derivation, the same in the flow guide and the plan (section
       Margins), from the release 1.2 run and the correlation record of the
       release layout, with any spare stated as spare.
     - the flow guide's margin table against ``flow/margins.tcl``

Review of release 1.3
---------------------

Release 1.3 was reviewed after its release run. Each finding below comes
with the case that fails, its fix in release 1.4 and the check or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The timing ECO stage repaired hold to the 10-ps margin over every
       endpoint once the routed layout read under its 5-ps target. The
       900-MHz partition read +5.0 ps at FF, under the target only by
       rounding, and the stage inserted 1,200 hold cells.
     - medium
     - The stage repairs only the endpoints under its 5-ps target, each to
       2 ps past it (``hold_margin_eco``), pads no endpoint that meets the
       target and moves no cell.
     - the ECO stage's hold cells and its hold at FF in the release run of
       both grades' partitions
   * - F2
     - CI (``.ci/run`` on a fresh clone with an empty ``HOME``) took 24.4 to
       25.4 minutes on the release commit while release runs shared the
       machine, over the 20-minute aim.
     - medium
     - The independent steps of ``make ci`` run side by side at pinned
       thread counts, with no step dropped, and a failing step fails CI and
       shows its log.
     - CI timed on a fresh clone on an otherwise idle machine: 479 s on
       ``49d21a9`` ("Fiesole-RXE releases", section Release 1.4)
   * - F3
     - Checks that did not run: the routed tops' test-mode equivalence
       (``make equiv-top-test``) of releases 1.2 and 1.3 and of the 900-MHz
       grade, DRC on window draws beyond the default one for the 900-MHz
       layouts, the TT hand-off SDCs and TT models against the netlist, and
       the models' output pin loads.
     - medium
     - The test-mode equivalence of the routed top is part of ``make
       checks`` for the top of each grade (in release 1.4, the ECO'd top's
       as well). The other three are run on the release layouts and
       recorded in a run record, with the reason for any that cannot run.
     - ``make checks`` of both grades, and the run record of these checks
   * - F4
     - The hand-off GDS of a rebuild differs from the first build's in 1,062
       bytes, the date records of the library and of each structure, so two
       builds of one layout give different checksums.
     - low
     - The hand-off stream is written without time stamps.
     - two writes of the hand-off GDS from one layout, compared byte for
       byte; release 1.4's 800-MHz streams against release 1.3's, which
       differ only in date fields, zero in release 1.4 ("Fiesole-RXE
       releases", section Release 1.4)
   * - F5
     - The hand-off SDCs keep the constraints' comment that the grade's
       values come from the configuration's vars, above the lines that set
       them as numbers.
     - low
     - The hand-off SDC writer gives those lines a comment that fits the
       written file.
     - the hand-off SDCs of both grades and the hand-off SDC check
   * - F6
     - The README had grown to 407 lines, most of them release history,
       where the requirements ask for a short one that opens with the
       design, a small layout picture and the table of targets against
       results.
     - low
     - The README keeps what a user of the block needs, and the history of
       each release moves to "Fiesole-RXE releases".
     - the README and "Fiesole-RXE releases"

Review of the clearable counters
--------------------------------

Release 1.4 made the event counters clearable as a functional ECO on the
routed top of each grade (configurations ``rxe_top_eco`` and
``rxe_top_900_eco``, built at ``c1d6c46``). Each finding of the change's
review comes with the case that failed, its fix and the check or run that
covered it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - Carrying the resynthesized cones into the routed database copies
       every 32-bit incrementer, which adds about 600 cells and removes 400
       or more, against about 250 added and none removed that the change
       needs.
     - serious
     - The ECO kept the released incrementers and added a clear gate at the
       data input of each counter flop, the write decode and the clear
       request.
     - ``frozen`` and ``equiv`` of both ECO configurations in release 1.4's
       run, and the run record "Clearable counters: the functional ECO of
       both tops"
   * - C2
     - A flop that the patch adds comes out as a plain flop on no scan
       chain, and the floorplan and scan targets check reads the released
       DEF, which does not hold it.
     - medium
     - The ECO added scan flops, stitched into a chain of their own clock,
       and the own checks read the ECO'd layout.
     - scan flush and the floorplan and scan targets check on each ECO'd
       top in release 1.4's run
   * - C3
     - The path from the AXI4-Lite register to the core (the clear request
       to the counter) misses hold by about 15 ps at FF under its 30-ps hold
       uncertainty, and a hold repair after routing leaves cells unrouted.
     - medium
     - Hold was repaired in the ECO stage before its routing. The request
       passes three gates before a counter, and the routed path read +28.3
       ps (800 MHz) and +25.7 ps (900 MHz) at FF in the stage, so no hold
       cell was needed.
     - ``slack`` and ``frozen`` of both ECO configurations in release 1.4's
       run
   * - C4
     - The strobe rule and the reset table disagreed on a write with no
       strobe during the core reset.
     - low
     - The core-reset rule comes first. The write is answered with SLVERR
       and has no effect.
     - bench runs of the ECO'd top with a clear during the core reset, with
       no strobe and with each single strobe, in release 1.4's run, and the
       ``core_reset`` run of the top bench from release 1.5

Review of clock gating for power
--------------------------------

Release 1.5 takes the counter clear into the RTL and gates the clocks of the
SRAMs and of the registers that hold their value in most cycles (plan,
section Clock gating). The functional ECO stage and its configurations are
retired at the head, and rows C1 to C4 stay as the record of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The transition table's gate is enabled only while a slot holds a
       record. With ``ENABLE`` at 0 and the engine idle, which is the only
       state in which table commands are taken, a row written through the
       window gets no clock edge and is lost while the command answers
       OKAY, and a read-back returns the held output. Every lane then scans
       unloaded tables.
     - serious
     - Every SRAM gate also opens for configuration accesses. The
       transition table's enable is a slot holding a record or a table
       access to this macro, both taken from registers.
     - the top bench's registers run, which writes and reads back every
       table with the engine idle, and the pattern runs, which scan with
       the loaded tables
   * - G2
     - Every reset is synchronous, so a flop behind a closed gate does not
       reset. After ``rst_n`` alone in mid-traffic, with no event and every
       clear refused, a counter's gate stays closed and ``RECORDS_IN``
       keeps its old value where the reset table says that counters clear.
       At power-up a gated counter stays unknown. A skid's full flag behind
       a gate would hold a port's valid or ready wrong through reset.
     - serious
     - A gate's enable is its group's load enable or the reset that its
       flops see. Valid, ready, full and state flags stay out of the gated
       data groups.
     - the core-reset and AXI4-Lite-reset runs in mid-traffic, which read
       each counter and window word in the first cycle after each reset
       ends, and the four-state reset check
   * - G3
     - Removing the enable muxes takes about 4,000 cells out of the
       partition, so it synthesizes near 22,000 instances against the
       planned 26,000, and the sizing rule could point at five lanes.
     - medium
     - ``LANES`` stays 4, because the 41 SRAM macros fix it. The plan's
       sizes are corrected and nothing is padded. The SLVT share rises as
       the count falls, from 0.1% in the partition and 1.4% at the top.
     - the synthesis cell counts of both levels and the SLVT share check
   * - G4
     - The top's saving was given as about 5 mW from the banks and the
       template store, but the banks are busy three cycles in four, so
       gating them saves at most 2.15 mW and the template store at most
       2.15 mW.
     - low
     - The estimate is corrected to at most 4.3 mW from the top's SRAMs,
       14% of the block in all. The 10% targets stand.
     - sign-off's power figures of both levels at both grades
