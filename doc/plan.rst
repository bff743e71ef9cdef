Fiesole-RXE plan
================

Fiesole-RXE is the tagged-DFA capture-and-replace engine of the query offload
chip, built in ASAP7 at 800 MHz. Records of 0 to 256 bytes enter on a 128-bit
stream at the west edge and leave rewritten at the east edge. Sixteen lanes
scan one byte per cycle each, four in each of four copies of the hardened
engine partition ``rxe_engine``. The top ``rxe_top`` holds the record buffer,
the distributor and feed, the substitution unit and the AXI4-Lite registers.
The interface specification gives what is seen at the ports and registers.
This plan gives the structure behind it, the clocks, the cells, the
floorplans and the derivation of sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned size
     - SRAMs
   * - top
     - ``rxe_top``
     - 1
     - 14,000 instances of its own
     - ``u_bank0`` to ``u_bank3`` (256x128), ``u_template`` (64x256)
   * - partition
     - ``rxe_engine``
     - ``u_engine0`` to ``u_engine3``
     - 26,000 instances
     - ``u_trans`` (256x128) and ``u_class`` (64x21) in each of four lanes,
       ``u_rules`` (64x256)

The SRAMs are the kit's ``fakeram_256x128``, ``fakeram7_64x256`` and
``fakeram7_64x21``, each behind a wrapper (``rxe_sram_256x128``,
``rxe_sram_64x256``, ``rxe_sram_64x21``). Each has one port, reads in the
cycle after its address is taken, and gives the old contents on a write. Its
output is undefined in a cycle after one without ``ce_in``, so no logic uses
it then.

Clocks and resets
-----------------

``core_clk`` (1.25 ns) and ``axil_clk`` (2.5 ns) are synchronous. Paths
between them are ordinary single-cycle paths. A core-domain event that the
AXI4-Lite domain must see is a level, or is held for two core cycles.

The core reset is built at the top as a chain of registers on ``clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - made from
     - used by
   * - ``core_reset_sync``
     - ``rst_n`` through ``u_core_reset_sync`` (``rxe_reset_sync``, two
       flops, asserted asynchronously, released on ``clk``)
     - the next stage only
   * - ``core_reset_early[1:0]``
     - two registers after ``core_reset_sync``
     - the next stage only
   * - ``core_reset_clean``
     - one register after ``core_reset_early[1]``
     - ``port_rst`` of the distributor and of the substitution unit, which
       clears ``rec_in_ready`` and ``rec_out_valid``; read by the AXI4-Lite
       domain
   * - ``core_reset_late[1:0]``
     - two registers after ``core_reset_clean``
     - the next stage, and the partitions' reset registers
   * - ``core_reset``
     - one register after ``core_reset_late[1]``
     - every core register of the top, the counters and the table
       sequencer; read by the AXI4-Lite domain
   * - ``engine_reset[3:0]``
     - four registers, one per partition, each fed from
       ``core_reset_late[1]``
     - ``rst`` of ``u_engine0`` to ``u_engine3``, so that the partitions and
       the top leave reset on the same edge

The ports therefore close three core cycles after ``rst_n`` falls, and the
logic behind them enters reset three cycles later. ``rec_in_ready`` is also
cleared by ``core_reset``, and the output has nothing to send while
``core_reset`` is 1, so on release both ports open only after ``core_reset``
falls.

The AXI4-Lite domain reads ``core_reset_clean | core_reset`` through one
register, which gives ``CORE_RESET`` and refuses counter accesses and table
commands. Both are clean registers of the core domain, so no AXI4-Lite
register ever samples an edge that is not on ``clk``. Because ``core_reset``
rises three core cycles after ``core_reset_clean``, and the AXI4-Lite register
samples on every other core edge, the AXI4-Lite side sees the reset before
``core_reset`` rises. It sees the core free only after ``core_reset`` has
fallen. This avoids the hazard of an asynchronously asserted copy feeding
running logic. A table command that ends in the three or so core cycles
between ``rst_n`` falling and the reset reaching the AXI4-Lite side ends with
OKAY, and its effect is complete.

The AXI4-Lite reset is built the same way on ``axil_aclk``:
``axil_reset_sync`` (``u_axil_reset_sync``, an ``rxe_reset_sync``), then
``axil_reset_clean`` (one register), which clears the three AXI4-Lite ready
registers and ``s_axil_bvalid`` and ``s_axil_rvalid``, then ``axil_reset``
(one register), which clears the configuration registers, the captured
channel flags and the command request.

Every register but the synchronizers' has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. Registers that hold only data have
no reset (for example the distributor's info table and the feed's data
fields).

Data flow
---------

A record's beats are written into a buffer slot as they arrive. The record is
assigned to a free lane slot at its first beat, in arrival order, and its words
are fed to that lane as soon as they are written. The lane scans the bytes, and
the partition's fixup unit turns the final state and tags into a span report.
The substitution unit takes the reports in the order in which they come,
rebuilds each record from the buffer and a template row, sends it, and frees
the buffer slot.

Buffer
~~~~~~

``rxe_buffer`` holds four banks of 256 words, 64 record slots of 16 words.
Each record gets a start bank b, the bank after the one that took the previous
record's last word (the same bank as before when the previous record had no
word). Word w of slot s lives in bank ``(w + b) mod 4`` at row ``4s + w/4``.
Consecutive words of a record therefore lie in different banks.

Each bank does one access per cycle. Every requester registers its access one
cycle ahead and publishes the banks of that registered access, so no two
accesses ever meet at a bank:

1. The substitution unit plans up to two reads for the next cycle, and nothing
   stops them.
2. The distributor registers a write for the next cycle only on a bank that
   the substitution plan leaves free. Otherwise the beat waits in the input
   skid buffer, and ``rec_in_ready`` falls when the skid buffer fills.
3. The feed registers one read for the next cycle on a bank that neither
   leaves free.

Writes go to the banks in strict rotation, because each record starts on the
bank after the previous record's last word, so while beats arrive in every
cycle the write two cycles ahead always lands on the bank after the next one.
The distributor publishes that bank as a claim (``wr_claim_mask``) while at
least 8 buffer slots are free and a beat waits, and the substitution unit
keeps its reads off the claimed bank. It can afford to, because it reads up
to two words a cycle and needs one. Below 8 free slots the claim is dropped,
so the substitution unit, which frees the slots, wins again. A wrong claim
costs one cycle on one side and never a conflict, because rule 2 still guards
every write.

The claim was added after the first throughput runs. Without it the rotating
substitution reads phase-locked with the rotating writes, every lost write was
a lost input cycle that the input, the feed bus and the lanes, which have
equal capacity, could never make up, and the workload reached only 13.55
bytes per cycle (16.00 with the claim, top bench run ``workload``).

At full rate the write, the feed and the substitution each take one access in
four bank-cycles on average, three in four in all, for every record length,
because the start bank rotates. A feed read is registered only for a word that
may be fed (see below).

Distributor
~~~~~~~~~~~

``rxe_distributor`` takes beats from the input skid buffer, allocates a
buffer slot from a free list at a record's first beat, writes each
byte-carrying beat, and applies the malformed-input rules. It keeps a table
of 64 entries of row index and start bank, read by the substitution unit in
the same cycle, and tells the feed of each new record (slot and start bank)
and of the progress of the record that is arriving. Each table entry loads
through a clock gate of its own, one cycle after the slot is allocated, which
is long before the substitution unit reads it. The input and write registers
load in every cycle, since they are only read together with their valid bits.

The input port has an input register followed by a two-entry skid buffer.
``rec_in_ready`` is computed from registers only. It assumes the worst case
for the beat that may arrive in the current cycle: that it is taken, takes a
skid entry and is a last beat. ``port_rst`` or ``rst`` clears it, and it
reopens in the cycle after ``rst`` falls. A first beat is admitted at the port
only while ``ENABLE`` is 1 and a buffer slot is left after any first beats
already captured. With ``ENABLE`` at 0 the middle beats of a record therefore
run at half rate, and with one free slot left ``rec_in_ready`` alternates.

A record's newest word is not released to the feed until another
byte-carrying beat or the last beat has arrived, or the record has reached
256 bytes. The feed therefore always sends a record's last byte with
``feed_last``, and a transfer of count 0 occurs only for a record of 0 bytes.
This keeps the span latency bound for a record whose last beat is empty and
arrives late. ``cur_final`` rises when the last beat is taken or when
256 bytes are reached.

``count_in`` pulses when a first beat is taken from the skid buffer, a few
cycles after the port handshake. ``count_truncated`` and ``count_bad_keep``
pulse once, at the record's last beat. ``idle`` is registered, lags the
record traffic by one cycle and resets to 1.

Feed
~~~~

``rxe_feed`` keeps the state of the 32 lane slots (record, start bank, next
word, credits) and a queue of records waiting for a lane slot, in arrival
order. A record is assigned to a free lane slot as soon as one is free, and a
lane slot becomes free in the cycle in which it is sent its record's last
word, so a slot's turnaround costs no cycle. Each cycle the feed picks one
lane slot that has a credit and a word that may be fed on a free bank,
favouring the slot with fewer words buffered, then the oldest request. The
word reaches the partitions two cycles later on the shared feed bus, with
``feed_valid`` decoded for one partition. A record of 0 bytes is one
transfer of count 0 that reads no bank.

Lane
~~~~

``rxe_lane`` holds two record slots, A and B, which take alternate cycles, so
each record advances one byte every two cycles and the lane one byte every
cycle. Each slot has a two-word input buffer fed by the top, returns a credit
when it issues the last byte of a word, and counts the record's length from
the transfers' byte counts. The pipeline for one byte is:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - F
     - Select the byte from the slot's word buffer and read the class map at
       ``byte[7:2]``.
   * - C
     - Select the 5-bit field by ``byte[1:0]``, check its parity and register
       the class.
   * - T
     - Read the transition table at ``{state, class[3:2]}``, with state 0 for
       a record's first byte.
   * - N
     - Select the entry by ``class[1:0]`` and register the slot's next state.
   * - A
     - Apply the entry's two tag operations to the slot's tag registers, from
       all tags unset for a record's first byte.

The state loop is T to N to T, two cycles with the SRAM read inside it, which
is why two records interleave. Class lookup runs ahead of the loop and the tag
operations behind it, so neither lengthens it. Parity is checked beside the
loop and marks the record a cycle later.

A transfer of count 0 goes through F to A as an end marker without a byte. A
last transfer of count 0 after transfers that carried bytes, which the feed
never sends, ends the record with its state and tags as they stand. The
record's length and buffer slot are kept when its last byte or end marker
issues at F. Its final state, error flag and tags are loaded into the slot's
done copy at the clock edge that ends stage A, and are valid in the next
cycle, with state 0 and all tags unset for a record of 0 bytes.

A slot's done copy is busy from the cycle in which the slot issues a record's
last byte or end marker at F until the fixup takes the done copy, which it
does when the record's report leaves its apply stage (cycle 5 in section
Fixup). The slot does not issue the next record's last byte or end marker
while its done copy is busy, so a done copy is never overwritten and the
records of a slot finish in order. The next record end of the slot can
therefore issue 8 cycles after the previous one at the earliest, and
back-to-back records of 1 byte on one slot run at one per 8 cycles. This is
the only stall besides an empty input buffer.

``rxe_tag_file`` holds the sixteen 9-bit tags of each slot and the tags of
both done copies. From release 1.5 each slot's tags and each done copy stand
behind a clock gate of their own (``rxe_clock_gate``, an
``ICGx1_ASAP7_75t_L``), opened by a write to them (section Clock gating). The
gates' test enable is the OR of ``scan_en`` and ``test_mode``, which are not
registered.

Fixup
~~~~~

Each lane pair (lanes 0 and 1, lanes 2 and 3) multiplexes the done copies of
its four slots onto one bus in ``rxe_lane_pair``, which holds the selected
copy in a register of its own. The register keeps the multiplexer inside the
pair's channel, so only one bus for each pair crosses a transition table. The
pair loads it when the record enters the fixup's apply stage, with the slot
that the fixup selects. Table rows read from a lane come back on the same bus,
because table transfers come only while the partition is idle, and a lane
drives its table read data only in its row cycle. The final states of all
eight slots reach the fixup directly. ``rxe_fixup`` sits between the pairs.
Each cycle it grants one waiting done copy, the lowest slot above the last
grant or else the lowest, and skips slots already in its pipeline. Its first
stage selects the granted slot's final state from the registered grant and
reads ``u_rules`` there. Its apply stage applies the 16 tag rules through
16-way selects straight from the pair bus and registers the span report at
the partition port. The fixup keeps no copy of the tags, so it takes a slot's
done copy only when the report leaves the apply stage.

.. list-table::
   :header-rows: 1

   * - cycle
     - step of a record's last byte
   * - 0
     - T: transition-table read
   * - 1
     - N: next state registered
   * - 2
     - A: tags applied; done copy loaded at the edge that ends the cycle
   * - 3
     - done copy valid, granted, and registered into the first stage
   * - 4
     - rules read
   * - 5
     - rules applied, report registered, done copy taken
   * - 6
     - report valid at the port

The span latency is therefore 6 cycles, two inside the bound of 8.

The port has a one-entry skid register. ``span_ready`` drives only the hold
logic of the port register and of the skid, and the pipeline before the skid
sees a registered ready. When the apply stage is held, it reads its rules row
again, since an SRAM's output is undefined after a cycle without an access.

``rxe_fixup`` gives its request vector and its grant to ``rxe_engine`` as
monitor outputs. From them and the lanes' ``done_last_read`` marks, the
latency assertion in ``rxe_engine`` checks the bound for every record that
meets no other report: from its last table read until its report appears,
``span_ready`` stays high and no other done copy waits.

Clock gating
~~~~~~~~~~~~

Each SRAM of the partition and each register group that shares a load enable
sits behind its own clock gate (``rxe_clock_gate``). A gated group is written
in an ``always_ff`` on the gate's clock with no load condition, so the gate
stands in for the hold multiplexer of every flop in the group. Every reset of
the partition is synchronous, so a gate whose flops had a reset would need the
reset in its enable. None of the gated groups has one: valid, ready, full and
state flags, and every register with a reset, stay on the free clock. The test
enable of every gate is ``scan_en || test_mode``, so scan shift clocks every
flop.

The table counts one lane and one pair, and ``LANES`` = 4 gives four lanes and
two pairs.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - enable
     - gate instance
   * - lane word buffer, slot s word w (``word_data``, ``word_marker``,
       ``word_final``, ``word_first``, ``word_last``, ``word_buf``)
     - 141 each, 4 a lane
     - ``in_valid && in_slot == s && word_tail[s] == w``
     - ``u_laneN.g_slot[s].g_word[w].u_word_gate``
   * - length and buffer slot kept for the done copy (``pending_length``,
       ``pending_buf``)
     - 15 each, 2 a lane
     - ``f_issue && f_record_end && f_slot == s``
     - ``u_laneN.g_pending[s].u_pending_gate``
   * - slot tags (``tags``)
     - 144 each, 2 a lane
     - ``apply_valid && apply_slot == s``
     - ``u_laneN.u_tags.g_slot[s].u_tags_gate``
   * - done copy (``done_copy``)
     - 144 each, 2 a lane
     - ``apply_valid && apply_slot == s && apply_last``
     - ``u_laneN.u_tags.g_slot[s].u_done_gate``
   * - pair bus register (``tags_q``, ``length_q``, ``error_q``, ``buf_q``)
     - 160 a pair
     - ``load`` (``pair_load[p]``)
     - ``g_pair[p].u_pair.u_bus_gate``
   * - captured feed fields (``feed_lane_q`` to ``feed_data_q``)
     - 144
     - ``feed_valid``
     - ``u_feed_gate``
   * - captured configuration fields (``cfg_write_q``, ``cfg_addr_q``,
       ``cfg_wdata_q``)
     - 49
     - ``cfg_valid``
     - ``u_cfg_gate``
   * - staging word w (``staging[32w+31:32w]``)
     - 32 each, 8 words
     - a write of word w, else a row coming back (``staging_load[w]``)
     - ``g_staging[w].u_staging_gate``
   * - span port fields (``span_buf``, ``span_template``, ``span_length``,
       ``span_tags``)
     - 165
     - ``out_load && (skid_valid || s2_go)``
     - ``u_fixup.u_out_gate``
   * - skid entry (``skid``)
     - 167
     - ``s2_go && !out_load``
     - ``u_fixup.u_skid_gate``
   * - class map ``u_class``
     - SRAM
     - ``class_ce``
     - ``u_laneN.u_class.u_clock_gate``
   * - transition table ``u_trans``
     - SRAM
     - ``t_valid || (tbl_active && tbl_select_q == 2'd1)``
     - ``u_laneN.u_trans.u_clock_gate``
   * - final rules ``u_rules``
     - SRAM
     - ``rules_ce``
     - ``u_fixup.u_rules.u_clock_gate``

The partition has 63 gates: 54 on 5,781 of its 6,523 flops and 9 in the SRAM
wrappers. The registers of the word buffers, the kept lengths and the tags
stand in the generate block of their slot (``g_slot``, ``g_pending``), because
an array written on two clocks is not mapped to flops in the sign-off's proofs.

The transition table is read inside the two-cycle state loop, so its gate is
enabled from registers alone: a byte in stage T or a table access to this
macro. The enable is a superset of the macro's ``ce`` in every cycle, table
writes and read-backs with the engine idle included. The class map and the
rule store are gated by their own ``ce``, which comes from registers through a
few gates. The capture registers of the feed and configuration ports now load
only with their port's valid, because nothing reads them in other cycles. Note
that ``feed_valid``, ``cfg_valid`` and ``span_ready`` therefore reach a gate's
enable pin straight from the port, within the port budget like a register's
data pin. In synthesis at 800 MHz every gate enable meets its setup with at
least 271 ps to spare (``span_ready`` at ``u_out_gate``), and the three SRAM
gates with 443 ps or more. The assertions ``class_clock_open``,
``trans_clock_open`` and ``rules_clock_open`` check in every bench run that
each macro's ``ce`` implies its gate's enable.

The smallest group worth a gate follows from the gate's own clock power. From
the typical Liberty of ``ICGx1_ASAP7_75t_L`` at a 20-ps clock slew, its clock
pin (2.27 fF) and internal power come to 2.6 fJ a cycle while it is open and
1.5 fJ while it is closed, 2.1 uW and 1.2 uW at 800 MHz. A flop costs about
0.9 uW on its clock pin. A group of N flops that loads in a share d of the
cycles therefore saves 0.9 N (1 - d) uW against the gate's 1.2 + 0.9 d uW,
and it breaks even at N = (1.2 + 0.9 d) / (0.9 (1 - d)). That is 1.3 flops
for a group that never loads, 3.7 for one that loads every other cycle and 8.3
at three cycles in four. The rule is therefore at least 8 flops, which pays up
to a load rate of 74%, leaves room for the gate's leaf of the clock tree, and
removes at least 8 enable multiplexers. Every gated group loads far less often
than that at the workload, the slot tags most often at one cycle in two. Groups
under 8 flops keep their multiplexers: ``done_state_q`` with ``done_error_q``
(7 a slot), ``s2_state`` with ``s2_pair`` (7), ``s1_slot`` (3) and
``table_read``, ``table_rules`` and ``table_pair`` (3).

Substitution
~~~~~~~~~~~~

``rxe_subst`` takes span reports from the four partitions in round-robin
order into a short queue, reads the record's row index and start bank from the
distributor and its template row from ``u_template``, and rebuilds the record
as a list of chunks: the bytes before group 0, each template item, and the
bytes after group 0. An unaccepted, errored or unmatched record is one chunk of
the whole record. Copies read the buffer through a two-word window, up to two
words per cycle. Two byte rotators make up to two chunks of up to 16 bytes per
cycle, literal chunks come from the template row with no bank access, and a
packer merges the chunks into full 16-byte beats for the output skid buffer.
The rotators and the packer are separate pipeline stages. Records follow each
other with no idle cycle. The buffer slot is freed when the last read of its
record has been issued, and the row index and start bank are read before that.

A record carries only its 6-bit template row through the pipeline. The
scheduler reads the template row itself in a cycle in which its current record
has a literal chunk to take, and the literal bytes join the chunk in the plan
stage. The scheduler has first claim on the template port. When its read
displaces a setup read of another row, the setup holds for a cycle and reads
again, and a read of the same row serves both. This replaced seven 128-bit
register copies of the literal pool.

The packer's 16 beat slots load through clock gates, one for each slot byte
and one for each slot's flags, instead of through hold multiplexers, because
the kit has no flop with an enable. The two chunks of a cycle touch at most
three consecutive slots, so the bytes are sorted onto four buses by slot
number modulo 4, and each slot takes its row, match and error from the chunk
that finishes it.

The second chunk of a cycle may come from the next record when the first is
the last chunk of its record. The next record then starts on a new beat, so
records still leave whole and in order. There is no such pairing when the
next record's first chunk is a literal (the template port reads one row a
cycle), when the next record has no byte, or when both reads would hit one
bank. When the scheduler has no current record it works straight from the
head of a three-entry record queue, so a queued record costs no load cycle,
and up to two buffer slots are freed in one cycle. Row, match and error travel
with each chunk. Without pairing, a matched 16-byte record with a seven-chunk
template cost four cycles and records of 16 bytes reached 11.65 bytes per
cycle. With it they reach 12.73 (top bench run ``tput16``).

Configuration
~~~~~~~~~~~~~

``rxe_csr`` holds the AXI4-Lite slave and the configuration registers in the
AXI4-Lite domain, and the counters in the core domain. It registers each
counter pulse once, so each count lands one cycle after its pulse. ``IDLE`` is
the AND of the distributor's and the substitution unit's idle registers, which
both reset to 1. Those registers reset after the AXI4-Lite side sees the core
reset, so ``STATUS`` reads ``IDLE`` as 1 and ``TABLE_BUSY`` as 0 whenever it
reads ``CORE_RESET`` as 1.

Each AXI4-Lite address and data channel is taken with a one-cycle offer: its
ready is a register that is high in one cycle of two while the channel is
free, so the channel's inputs go straight into registers. ``s_axil_bready``
and ``s_axil_rready`` reach the ``s_axil_bvalid`` and ``s_axil_rvalid``
registers through one gate. The write channels stay closed while a write
response is pending and while ``TABLE_BUSY`` is 1. ``TABLE_BUSY`` outlasts the
AXI4-Lite side's wait for the command, so a command that an AXI4-Lite reset
left running keeps every write out, ``CONTROL`` included, until the row is
written, and no record can start a scan in the meantime.

``rxe_table_sequencer`` runs table commands in the core domain. It is
instantiated in ``rxe_csr``. The AXI4-Lite side raises a request level and
holds it until it sees done or the core reset. The sequencer copies the table,
lane, row and 256 data bits into core registers in the cycle in which it takes
the request, so an AXI4-Lite reset cannot mix rows. For a write, it sends the
eight staging words to all four partitions on the configuration port, waiting
for every answer, and then the table command. For a read, it sends the table
command to the partition that holds the lane and then reads the eight staging
words back. A template command accesses ``u_template`` through the
substitution unit. The sequencer then raises done, holds it for at least two
core cycles and until the request falls, and drops done and ``TABLE_BUSY`` on
the same edge. ``TABLE_BUSY`` is a level of the core domain.

Clock gating at the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's SRAMs and its registers that hold their value in most cycles are
clocked through ``rxe_clock_gate`` cells (the kit's ``ICGx1_ASAP7_75t_L``). A
gate passes the clock in a cycle whose enable it latched while the clock was
low, and in every cycle while ``test_enable`` (``scan_en`` or ``test_mode``)
is 1, so scan shift clocks every flop. Each unit that holds a gate takes
``test_enable`` from ``rxe_top``. A register behind a gate has no hold
multiplexer, because the gate is its load enable.

Each buffer bank's gate opens with the bank's ``ce``. That decode comes
straight from the registered requests (``sub_en``, ``wr_en`` and ``fd_en``
with their banks), so it settles early in the cycle. The template store's
gate opens with its ``ce``, which covers the table sequencer's ``tpl_en`` as
well as the setup's and the scheduler's reads, so rows written and read
through the table window are clocked while the engine is idle. An assertion at
each macro checks that ``ce`` implies the clock enable. The macro sees no edge
in a cycle without an access, and its output then holds, which no logic reads.

A register group is gated by its load enable or the reset that its flops see,
because every reset is synchronous and a flop behind a closed gate would keep
its value through reset. Valid, ready, full and state flags stay on the free
clock. The chunk registers of the substitution unit used to load in every
cycle. Their gates open only for a valid chunk, since the packer reads no
field of an invalid one.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - enable
     - gate instance
   * - buffer bank k
     - macro
     - the bank's ``ce``
     - ``u_buffer.u_bank<k>.u_clock_gate``
   * - template store
     - macro
     - ``tpl_en``, or a setup or pool read
     - ``u_subst.u_template.u_clock_gate``
   * - counter n (6)
     - 32
     - its event pulse, its clear or ``core_reset``
     - ``u_csr.g_counter[n].u_counter_gate``
   * - ``TABLE_DATA`` byte (32)
     - 8
     - a write with its strobe, a finished table read or ``axil_reset``
     - ``u_csr.g_data_word[n].g_data_byte[b].u_data_gate``
   * - sequencer command copy
     - 19
     - a request taken in ``IDLE``
     - ``u_csr.u_sequencer.u_command_gate``
   * - sequencer row word (8)
     - 32
     - a request taken, this staging word read back, or a template read
     - ``u_csr.u_sequencer.g_row_word[w].u_word_gate``
   * - sequencer transfer
     - 49
     - a staging word or table command sent
     - ``u_csr.u_sequencer.u_transfer_gate``
   * - skid entry (2)
     - 151
     - a push into the entry, or a pop for entry 0
     - ``u_distributor.g_skid[e].u_skid_gate``
   * - queue entry slot and bank (32)
     - 8
     - the record joins at this entry
     - ``u_feed.g_queue[n].u_place_gate``
   * - queue entry progress (32)
     - 11
     - the record joins, or is the newest while it arrives
     - ``u_feed.g_queue[n].u_progress_gate``
   * - lane slot record (32)
     - 12
     - assigned, or fed the arriving record's progress
     - ``u_feed.g_slot[i].u_progress_gate``
   * - lane slot position (32)
     - 13
     - assigned or granted
     - ``u_feed.g_slot[i].u_step_gate``
   * - chunk A and chunk B
     - 196
     - ``align_valid`` of the chunk
     - ``u_subst.g_chunk[c].u_chunk_gate``

These 180 gates cover 2,874 flops. With the distributor's info entries, the
packer's slots, the setup's record queue and the scheduler's record state,
which were gated before, the top has 520 register gates and 5 SRAM gates.
In the synthesized 900-MHz top at SS, with ideal clocks, the latest enable (a
lane slot's position) meets its gate's setup with 279 ps to spare and the
template store's with 375 ps. That leaves room for the clock at a gate to run
ahead of the clock at its flops and macros.

The smallest group that pays for its gate follows from the kit's typical
Liberty at 0.7 V. A flop whose data holds draws 0.85 fJ a cycle at its clock
pin. A closed gate draws 1.31 fJ (1.55 flops) and an open one 2.38 fJ (2.8
flops), its clock pin and its output arcs included. A group of n flops whose
gate is open in a share a of cycles saves clock power when ``n (1 - a) > 1.55 (1 - a) + 2.8 a``, so 8 flops, the least that a group may have, pay while the gate is closed in
at least 3 cycles of 10. At about 0.9 uW for a flop's clock pin at 800 MHz a
gate costs 1.4 uW closed and 2.5 uW open. Every group above opens for a few
cycles per record or per command. All of them close when the block is idle,
except the lane slot and queue entry of the last record to arrive, which keep
taking its progress until the next record starts. A lane slot's buffer index (6 flops) loads only at assignment and is too
small for a gate of its own, so it shares the position's gate and keeps its
hold multiplexer.

Verify the gating with the top's gating testbench (``rxe_top_gating_tb``). Its
``window`` run writes ``TABLE_DATA`` a byte at a time, checks that a core
reset keeps the words and an AXI4-Lite reset clears them, and reads a table
row back into every word. Its ``malformed`` and ``parity`` runs program the
case's tables, send the case with the output held until the input backs up,
and check every output beat and counter against the case. They then reset the
core with no event or clear under way, check that every counter reads 0, and
send the case eight times back to back. Each pass starts the feed queue at
another entry, so the records that queue up near the end of the ``parity``
case wait in every queue entry in turn while the next record arrives. Its
``tags`` run does the same with the ``tags`` case, whose rule set carries
groups 5 and 6 (tags 10 to 13) into the output. A check bound to every gate
cell fails a gated clock that rises at any time other than a rising edge of
``clk``. At the end of every run the bench holds ``test_mode`` at 1, with
``scan_en`` at 0 and the block idle, for 12 core cycles. The check then fails
a gate that does not pass every rising edge of its own clock, and the run
fails unless every gate was seen in that state. It reads the bench's
``test_mode``, not the gate's ``SE`` pin, so a test enable lost on its way to
a gate shows. The gated registers load in every cycle of the window, so the
run ends after it.

Module ports
------------

Internal ports between the units are given here so that the units can be
built apart. Widths are fixed for ``LANES`` = 4 and 64 buffer slots unless a
formula is given. All ports are on ``clk`` unless stated, and every reset
input is active high and synchronous.

``rxe_distributor``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``, ``port_rst``
     - in
     - 1
     - clock, reset, and the early reset that closes ``rec_in_ready``
   * - ``enable``
     - in
     - 1
     - ``ENABLE``
   * - ``rec_in_*``
     - 
     - 
     - the input stream of the top
   * - ``sub_plan_mask``
     - in
     - 4
     - banks that the substitution unit will use in the next cycle
   * - ``wr_en``, ``wr_bank``, ``wr_row``, ``wr_data``
     - out
     - 1, 2, 8, 128
     - write request, registered and used in the next cycle
   * - ``wr_plan_mask``
     - out
     - 4
     - banks of the write just registered
   * - ``new_valid``, ``new_buf``, ``new_bank``
     - out
     - 1, 6, 2
     - notice of a new record
   * - ``cur_buf``, ``cur_words``, ``cur_final``, ``cur_last_count``
     - out
     - 6, 5, 1, 5
     - the arriving record's slot, words that may be fed, last beat taken or
       256 bytes reached, and bytes in its last word (valid with
       ``cur_final``)
   * - ``info_buf``; ``info_row``, ``info_bank``
     - in; out
     - 6; 16, 2
     - lookup of a slot's row index and start bank, in the same cycle
   * - ``free_valid``, ``free_buf``
     - in
     - 2, 12
     - release of up to two buffer slots, slot k at ``free_buf[6k+5:6k]``
   * - ``count_in``, ``count_truncated``, ``count_bad_keep``, ``idle``
     - out
     - 1
     - counter pulses and the idle register

``rxe_buffer`` holds ``u_bank0`` to ``u_bank3`` and has no reset, scan or test
port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``sub_en``, ``sub_bank0``, ``sub_row0``, ``sub_bank1``, ``sub_row1``
     - in
     - 2, 2, 8, 2, 8
     - the two substitution reads
   * - ``wr_en``, ``wr_bank``, ``wr_row``, ``wr_data``
     - in
     - 1, 2, 8, 128
     - the distributor's write
   * - ``fd_en``, ``fd_bank``, ``fd_row``
     - in
     - 1, 2, 8
     - the feed read
   * - ``bank_rdata``
     - out
     - 512
     - bank k at ``[128k+127:128k]``, valid in the cycle after the access

``rxe_feed``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     - clock and reset
   * - ``new_*``, ``cur_*``
     - in
     - 
     - notices of the distributor
   * - ``sub_plan_mask``, ``wr_plan_mask``
     - in
     - 4, 4
     - banks taken in the next cycle
   * - ``fd_en``, ``fd_bank``, ``fd_row``; ``bank_rdata``
     - out; in
     - 1, 2, 8; 512
     - feed read and the banks' data
   * - ``feed_valid``, ``feed_lane``, ``feed_slot``, ``feed_first``,
       ``feed_last``, ``feed_count``, ``feed_buf``, ``feed_data``
     - out
     - 4, 2, 1, 1, 1, 5, 6, 128
     - the shared feed bus, registered, with ``feed_valid`` decoded for one
       partition
   * - ``feed_credit``
     - in
     - 32
     - partition p at ``[8p+7:8p]``

``rxe_subst`` is built from ``rxe_subst_setup``, two ``rxe_subst_rotate`` and
``rxe_subst_pack``, whose ports stay inside it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``, ``port_rst``
     - in
     - 1
     - clock, reset, and the early reset that closes ``rec_out_valid``
   * - ``span_valid``; ``span_ready``
     - in; out
     - 4; 4
     - span handshakes of the four partitions
   * - ``span_buf``, ``span_match``, ``span_error``, ``span_template``,
       ``span_length``, ``span_tags``
     - in
     - 24, 4, 4, 24, 36, 576
     - span fields, partition p at its p-th slice
   * - ``info_buf``; ``info_row``, ``info_bank``
     - out; in
     - 6; 16, 2
     - lookup in the distributor
   * - ``sub_en``, ``sub_bank0``, ``sub_row0``, ``sub_bank1``, ``sub_row1``,
       ``sub_plan_mask``
     - out
     - 2, 2, 8, 2, 8, 4
     - buffer reads and their plan
   * - ``bank_rdata``
     - in
     - 512
     - the banks' data
   * - ``free_valid``, ``free_buf``
     - out
     - 2, 12
     - release of up to two buffer slots, slot k at ``free_buf[6k+5:6k]``
   * - ``rec_out_*``
     - 
     - 
     - the output stream of the top
   * - ``tpl_en``, ``tpl_write``, ``tpl_row``, ``tpl_wdata``; ``tpl_rdata``
     - in; out
     - 1, 1, 6, 256; 256
     - template access of the table sequencer, read data valid in the cycle
       after a read
   * - ``count_out``, ``count_match``, ``count_error``, ``idle``
     - out
     - 1
     - counter pulses and the idle register

``rxe_csr``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``axil_aclk``, ``axil_reset_clean``, ``axil_reset``
     - in
     - 1
     - AXI4-Lite clock and its two reset stages
   * - ``s_axil_*``
     - 
     - 
     - the AXI4-Lite slave of the top
   * - ``clk``, ``core_reset``, ``core_reset_clean``
     - in
     - 1
     - core clock and its two reset stages
   * - ``enable``; ``core_idle``
     - out; in
     - 1
     - ``ENABLE`` to the distributor, and ``IDLE``
   * - ``count_in``, ``count_out``, ``count_match``, ``count_error``,
       ``count_truncated``, ``count_bad_keep``
     - in
     - 1
     - counter pulses
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - out
     - 4, 1, 16, 32
     - configuration transfer, ``cfg_valid`` one bit per partition
   * - ``cfg_rvalid``, ``cfg_rdata``
     - in
     - 4, 128
     - answers, partition p at ``[32p+31:32p]``
   * - ``tpl_*``
     - 
     - 
     - template access, as at ``rxe_subst``

``rxe_table_sequencer`` runs on ``clk`` with ``core_reset``. Its command
inputs come from registers of the AXI4-Lite domain. Its ``cfg_*`` and
``tpl_*`` ports are those of ``rxe_csr``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``command_request``, ``command_write``
     - in
     - 1
     - request level and direction
   * - ``command_table``, ``command_lane``, ``command_row``,
       ``command_data``
     - in
     - 2, 4, 8, 256
     - ``TABLE_SELECT``, ``TABLE_ROW`` and ``TABLE_DATA``
   * - ``busy``, ``done``
     - out
     - 1
     - ``TABLE_BUSY`` and the end of the command
   * - ``row_data``
     - out
     - 256
     - the row read, valid with ``done``

``rxe_reset_sync`` has ``clk`` and ``reset_n`` in and ``reset`` out.

``rxe_lane`` has no parameter.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     - clock and reset
   * - ``in_valid``, ``in_slot``, ``in_first``, ``in_last``, ``in_count``,
       ``in_buf``, ``in_data``
     - in
     - 1, 1, 1, 1, 5, 6, 128
     - the partition's captured feed, decoded for this lane
   * - ``credit``
     - out
     - 2
     - one bit per slot
   * - ``done_valid``, ``done_state``, ``done_tags``, ``done_length``,
       ``done_error``, ``done_buf``
     - out
     - 2, 12, 288, 18, 2, 12
     - the done copies, slot k at the k-th slice
   * - ``done_last_read``
     - out
     - 2
     - one-cycle mark of the last byte's transition-table read, for the
       latency assertion
   * - ``done_take``
     - in
     - 2
     - the fixup takes the done copy
   * - ``tbl_en``, ``tbl_write``, ``tbl_select``, ``tbl_row``, ``tbl_wdata``
     - in
     - 1, 1, 2, 8, 128
     - table access
   * - ``tbl_rdata``
     - out
     - 128
     - row read, two cycles after ``tbl_en``, a class-map row in the low
       21 bits with 0 above
   * - ``active``
     - out
     - 1
     - the lane holds work
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test enable of the clock gate

``rxe_tag_file`` has ``clk``, the gates' ``test_enable``, the
apply stage's ``apply_valid``, ``apply_slot``, ``apply_first``,
``apply_last``, ``apply_position`` (8 bits) and ``apply_ops`` (20 bits) in,
and ``done_tags`` (288 bits) out. ``rxe_clock_gate`` has ``clk``, ``enable``
and ``test_enable`` in and ``gated_clk`` out.

``rxe_fixup`` has the parameter ``LANES``. ``PAIRS`` is ``(LANES+1)/2``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     - clock and reset
   * - ``done_valid``, ``done_state``
     - in
     - ``2*LANES``, ``12*LANES``
     - waiting done copies and their final states, slot ``2*lane+k``
   * - ``pair_select``
     - out
     - 2
     - lane in the pair and slot of the copy on each pair bus
   * - ``pair_tags``, ``pair_length``, ``pair_error``, ``pair_buf``
     - in
     - ``144*PAIRS``, ``9*PAIRS``, ``PAIRS``, ``6*PAIRS``
     - the pair buses
   * - ``done_take``
     - out
     - ``2*LANES``
     - done copy taken
   * - ``span_*``
     - 
     - 
     - the partition's span port
   * - ``rules_en``, ``rules_write``, ``rules_row``, ``rules_wdata``;
       ``rules_rdata``
     - in; out
     - 1, 1, 6, 256; 256
     - rules-table access of the configuration logic
   * - ``monitor_request``, ``monitor_grant_valid``, ``monitor_grant_slot``
     - out
     - ``2*LANES``, 1, ``$clog2(2*LANES)``
     - arbitration state for the latency assertion

Each SRAM wrapper has ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``.

Cells and libraries
-------------------

Every stage of synthesis and layout reads one file of cell lists,
``flow/cells.tcl``. The technology set-up (``make kit``, into ``build/kit``)
copies the platform's files and only removes. It drops ``DFFHQx4`` and
``DFFLQx4`` in every corner and Vt, because they are the only flops with a Q
output and have no scan twin, and it fails if it cannot find both.

.. list-table::
   :header-rows: 1

   * - list
     - cells
     - reason
   * - not used
     - ``*xp*`` and ``*x1p*``
     - the platform's rule against pin crowding
   * - not used
     - ``SDF*`` and ``ICG*``
     - scan flops come only from the swap after the floorplan, and clock
       gates only from the RTL's wrapper
   * - not used
     - ``DFFL*``, ``DHL*``, ``DLL*``
     - the design has no falling edge and no latch
   * - not used
     - flops in RVT and SLVT
     - every register stays in LVT
   * - hold buffers
     - ``HB1xp67`` to ``HB4xp67`` in RVT
     - freed for hold repair alone; they leak less and are slower, so a short
       path needs fewer of them
   * - clock tree
     - ``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx12f`` (root), ``INVx4``,
       ``INVx8``, ``INVx13``, all LVT
     - 
   * - scan
     - ``SDFHx1`` to ``SDFHx3`` for ``DFFHQNx1`` to ``DFFHQNx3``
     - the swap keeps each flop's drive
   * - physical
     - ``TAPCELL``, ``FILLER``, ``FILLERxp5``, ``DECAPx1`` to ``DECAPx10``,
       ``TIEHIx1``, ``TIELOx1``
     - 

LVT is the base library. Synthesis reads the slow corner of all three Vt,
LVT first, and may use any of them for logic. It chose RVT for about 75%
of the logic to save leakage, and every flop is LVT. SLVT must stay at most
35% of the instances of each level (``make check-slvt``). The routed layouts
of the release run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit ``82bf84f`` (release 1.2), hold 0.1% SLVT in the partition
(35 of 32,562 cells) and 1.4% at the top (737 of 51,129 cells), with tap,
filler and decap cells and macros left out.

Margins
-------

The constraints carry 35 ps of setup and 10 ps of hold uncertainty, 20 ps
more between the two clocks, and 5% OCV. On top of these, every repair keeps
a margin for what the later stages still lose, down to the sign-off timer.
The setup margins of placement and the clock tree are each the next stage's
margin plus what is lost between the two stages. The global-route margin is
the one that the correlation check applies, so that global-route slack less
the margin reads as the extracted slack. The routed stages' margin covers
what the flow's timing can read above sign-off's, and the hold margins what
hold loses after the last repair and in flat timing at the top. Whatever a
margin holds beyond its derivation is spare. The margins are set in
``flow/margins.tcl``.

The stage figures come from the release 1.2 run, ``make signoff`` on a clean
checkout of commit ``82bf84f``, whose figures were committed in ``f3dfa29``.
The partition's layout in that run equals that of releases 1.0 and 1.1 byte
for byte, and the top was laid out again on the partition's views timed with
sign-off's parasitics. Worst slack at SS, and hold at FF, as each stage
reported it:

.. list-table::
   :header-rows: 1

   * - stage
     - ``rxe_engine`` (ps)
     - ``rxe_top`` (ps)
   * - placement, setup
     - +166.7
     - +130.1
   * - clock tree, setup
     - +103.8
     - +105.2
   * - global route after repair, setup
     - +83.5
     - +74.0
   * - finish, extracted in the flow, setup
     - +106.4
     - +95.7
   * - sign-off, setup
     - +109.0
     - +113.4
   * - finish, extracted in the flow, hold
     - +7.5
     - +7.8
   * - sign-off, hold
     - +8.2
     - +7.5

The global-route figures come from the run record "Wire values and
global-route correlation", which holds the correlation figures of the release
layout (sections Attempts at the three causes, What limits the correlation,
and Fifth attempt).
Its figures for the release flow were measured on release 1.0's partition,
rebuilt at commit ``d91b7f4`` for the attempts, which equals the partition of
releases 1.1 and 1.2 byte for byte.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - derivation
   * - placement, setup (``setup_margin_place``)
     - 65 ps
     - The clock-tree margin plus the skew bound of 30 ps that the tree is
       built to, which placement does not see on ideal clocks:
       35 + 30 = 65 ps. In the release 1.2 run the worst slack fell 62.9 ps
       from placement to the tree in the partition, 32.9 ps more than this
       allows, and 24.9 ps at the top. The tree stage repairs to its own
       margin, and both levels came out of it far above 35 ps.
   * - clock tree, setup (``setup_margin_cts``)
     - 35 ps
     - At least the global-route margin plus what the worst slack loses from
       the tree to global route. In the release 1.2 run it lost 20.3 ps in
       the partition and 31.2 ps at the top, so the margin must be at least
       -20 + 31.2 = 11.2 ps. The other 23.8 ps are spare.
   * - global route, setup (``setup_margin_grt``)
     - -20 ps
     - The check allows global-route slack less the margin to lie at most
       30 ps below and 10 ps above the extracted slack, a window of 40 ps.
       With no margin, global route reads the 200 worst partition endpoints
       7.7 to 85.8 ps below their extracted slack, median 20.4 ps. That
       spread of 78.1 ps is wider than the window, so no margin brings every
       endpoint into it. The margin is the median rounded to 5 ps, -20 ps,
       which places the endpoints from 65.8 ps below to 12.3 ps above and
       leaves the fewest outside the window in the record (13). At -20 ps
       the release 1.2 run's check, which reads both corners, fails 10.
       Being negative, the margin lets global route end below zero slack,
       and routing gives the setup back: in the release 1.2 run the worst
       slack rose from global route to the flow's extraction by 22.9 ps
       (partition) and 21.7 ps (top).
   * - detailed route and ECO, setup (``setup_margin_drt``)
     - 25 ps
     - What the flow's routed timing can read above sign-off's. On identical
       parasitics the router's timer reads the 400 worst register endpoints
       from 8.8 ps below to 1.9 ps above sign-off's timer, and every output
       port 26.3 ps below. In the release 1.2 run the flow's extracted worst
       slack lay 2.6 ps (partition) and 17.7 ps (top) below sign-off's. The
       margin must be at least 1.9 ps, and the other 23.1 ps are spare.
   * - every repair, hold (``hold_margin``)
     - 10 ps
     - The ECO stage's hold target plus what hold loses from the last hold
       repair, at global route, to the routed layout. On the release
       partition the flow read hold at FF as +9.0 ps at global route and
       +7.5 ps once routed (the record's column "release 1.1 flow" in the
       results of attempt A5), 1.5 ps less, so the margin must be at least
       5 + 1.5 = 6.5 ps. The other 3.5 ps are spare.
   * - ECO, hold target (``hold_target_eco``)
     - 5 ps
     - What flat timing at the top takes from a partition's hold, which the
       partition's own sign-off judges alone. The release 1.2 run's flat
       timing passed, but no figure of it is recorded. In release 1.1's
       (``make check-flat`` in ``make signoff`` on a clean checkout of
       ``0fc4c73``, the same partition layout) the worst hold at FF was
       +6.7 ps against the partition's own +8.2 ps, at most 1.5 ps less. The
       target must be at least 1.5 ps, and the other 3.5 ps are spare.

None of these margins depends on the clock period. Each is an absolute
figure set by the differences between estimates and extraction, the tree's
skew and the difference between the two timers, and none of these scales
with the period. The 900-MHz grade therefore keeps the same values, and its
release 1.3 run bears them out. In the partition the worst slack fell 90.8 ps
from placement to the tree stage (62.9 ps at 800 MHz; the tree stage repairs
to its own margin) and rose 12.1 ps from the tree stage to global route; global route with its -20 ps margin read the 200
worst endpoints -51.3 to +8.8 ps from extraction (5 outside the window, all
output ports); the flow's extracted worst slack lay 5.4 ps below sign-off's
(+64.0 against +69.4 ps) and the top's 5.4 ps (+110.8 against +116.2 ps);
hold at FF fell 2.2 ps from global route to the routed layout (7.2 to 5.0
ps), within the 5 ps the hold margin leaves above the ECO target, and flat
timing read the top's hold at +8.5 ps, as its own sign-off did.

The global-route margin was 5 ps until commit ``963bbb8``, derived from
detailed routing giving back 20 to 45 ps of setup. With the wire values that
the set-up copies from the platform, that margin left 135 of the 200 worst
endpoints more than 30 ps from their extracted slack. The wire values were
then calibrated on the routed partition, the estimates taken from gcell
centres and the port budgets counted on the wires, and the margin set to
-20 ps. Most of the endpoints that still lie outside the window end long
wires between the lanes and the fixup, which the estimates overstate. The
measurement, its causes and the derivation of the wire values are in the
Fiesole-RXE correlation record, and the wire values that the estimates use
are in ``flow/layer_rc.tcl``.

Every stage after the clock tree reads the constraints again once its wires
are estimated or extracted, as sign-off reads them after its parasitics,
because the port budgets count from the register nearest the mean clock
arrival, and without wires a different register is nearest.

Floorplan derivation
--------------------

Partition outline
~~~~~~~~~~~~~~~~~

The floorplan stage sizes the partition from its synthesized netlist. The
core height is a setting, with a 0.54-um margin to the die edge, so that two
partitions and a channel of at most 10 um stack in the top. The width follows
from the area that the routed layout will need at 56% utilization.

The core height sets the top's shape. The top's die is 2(h + 1.08) + 12.15 um
high and 2(A/h + 1.08) + 86.2 um wide for a partition core of height h and
area A. The 12.15 um hold the top's margins and the channel, which stays
under 10 um because the top's core is rounded down to whole rows. The 86.2 um
hold the centre column and its gaps. Up to release 1.4, A was 22,399 um2 and
h 112.05 um (415 rows), a 2.05:1 top. The gated netlist of release 1.5 needs
20,802 um2 at that height (20,845 um2 at 900 MHz), which gives a core
185.652 um wide (186.030 um) and a 1.93:1 top. An exact 2:1 top would need
h = 109.7 um (about 406 rows, from 4h^2 - 59.7h - 2A = 0), but the top's
column is then 4.9 um lower, and the template store no longer fits between
the bank pairs (it overlapped banks 0 and 1 at the top's floorplan, run record
"Clock gates in the layout flow"). The height therefore stays 112.05 um, and
the top stays within the requirement of about 2:1.

.. list-table::
   :header-rows: 1

   * - part
     - area (um2), 800 MHz
     - area (um2), 900 MHz
     - basis
   * - SRAMs
     - 7,421
     - 7,421
     - four 256x128, four 64x21 and one 64x256
   * - standard cells
     - 3,703
     - 3,725
     - the synthesized netlist, every flop counted as its scan twin
   * - growth to routing
     - 185
     - 186
     - 5.0% of the standard cells, the growth measured beyond the hold
       buffers on the routed partition of ``4e3a5c9``
   * - hold buffers
     - 340
     - 340
     - five ``BUFx2`` at each of the 932 SRAM inputs (138 at each
       transition table, 29 at each class map, 264 at the rules SRAM)
   * - total
     - 11,649
     - 11,672
     -
   * - core
     - 20,802
     - 20,845
     - the total at 56%, rounded up to whole sites (185.652 by 112.05 um,
       or 186.030 by 112.05 um at 900 MHz)

The figures are from the floorplan stage of the release 1.5 build on a clean
checkout of ``d14e2cf``. The placed utilization must lie between 53.0% and
56.5%, since the clock tree and the hold buffers come after placement, and
the routed one between 55.5% and 56.5%.

The stated outlines are those of the routed layouts of the same build:

.. list-table::
   :header-rows: 1

   * - layout
     - core (um)
     - die (um)
     - die area (um2)
   * - ``rxe_engine``, 800 MHz
     - 185.652 by 112.05
     - 186.732 by 113.13
     - 21,125
   * - ``rxe_engine``, 900 MHz
     - 186.030 by 112.05
     - 187.110 by 113.13
     - 21,168
   * - ``rxe_top``, 800 MHz
     - 457.488 by 236.25
     - 459.648 by 238.41
     - 109,585
   * - ``rxe_top``, 900 MHz
     - 458.244 by 236.25
     - 460.404 by 238.41
     - 109,765

Tap, filler and decap cells aside, the routed partition holds 22,323 cells at
55.9% utilization, and 23,076 cells at 56.0% at 900 MHz (sign-off of the same
build). Both tops are 1.93:1.

At RTL freeze the partition's core was 205.0 um wide (commit ``f6f832a``,
40,819 cells routed at 55.8%), and at commit ``4e3a5c9`` its routed layout
held only 54.6%, because it grew 5.0% beyond its hold buffers and not 12%.
The core was narrowed for that growth, and the floorplan check now holds the
routed layout to 55.5% to 56.5% (the run records on partition congestion and
on the partition's 56% outline).

The lane channels are sized by the cell area that each lane pair really
holds. Synthesis names only registers after their module, so the floorplan
stage assigns every cell to a pair by its connections and sizes the two lane
channels and the fixup region from the traced areas (section Partition
arrangement). Placement density is 0.55.

Partition arrangement
~~~~~~~~~~~~~~~~~~~~~

From west to east the partition holds:

1. transition table 0 (MY), the logic of lanes 0 and 1, transition table 1
   (R0);
2. the fixup region, with the rules SRAM (MY) at its north edge;
3. transition table 2 (MY), the logic of lanes 2 and 3, transition table 3
   (R0);
4. an 8-um port channel along the east edge.

The transition tables stand flush with the south edge. Each class map stands
flush with the north edge in its table's column, in its table's orientation.
Each table's pin edge therefore faces the logic of its lane, and the state
loop of section Lane stays short. The fixup between the pairs keeps the done
copy buses off the east tables. The free width is shared between the two lane
channels and the fixup region for equal cell density, and the fixup region
keeps at least the width of the rules SRAM, its halos and the cells beside
its pin edge. In the release 1.5 build on a clean checkout of ``d14e2cf``
this gives 26.8 um for each lane channel (27.0 um at 900 MHz) and 57.2 um for
the fixup. Macro halos are 2 um, and taps stand 25 um apart. Two inclusive
regions hold the cells of each lane pair between its two tables. Without them
the placer pulled lanes 0 and 1 into the fixup region. The regions are released after timing-driven
placement: repair, clock-tree and hold buffers join no region, and with the
regions in place the tree's leaf buffers stood outside the lane channels,
up to 60 um from their registers (136.6 ps sink slew and 112.9 ps skew at SS;
45.0 ps and 19.4 ps once released). All ports are on the east edge, on M4 and
M6, and signals use M2 to M6.

Top outline and arrangement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's core is two partitions wide with an 84-um centre column between
them, rounded up to whole sites. It is two partitions high with a channel of
at most 10 um between them, rounded down to whole rows, so it holds 875 rows
(236.25 um) in both grades. With its 1.08-um margin the die is 459.648 by
238.41 um at 800 MHz and 460.404 by 238.41 um at 900 MHz (section Partition
outline), since the 900-MHz partition is 0.378 um wider.

In the release 1.5 build on a clean checkout of ``d14e2cf`` the lower
partitions stand at y = 1.152 um and the upper ones at y = 124.224 um in both
grades, so the channel between them measures 9.94 um on the west and on the
east side. The requirements allow at most 10 um. The floorplan check
(``flow/check_floorplan.tcl``, run by ``make check-targets``) measures the
channel on each side between the partitions' outlines in the layout and fails
one wider than 10 um.

``u_engine0`` stands in the south-west corner and ``u_engine1`` in the
north-west (R0), ``u_engine2`` in the south-east and ``u_engine3`` in the
north-east (MY), so every partition's port edge faces the centre column. Banks
0 and 1 stand on the west edge of the column (MY), bank 0 flush south and bank
1 17 um below the north edge, and banks 2 and 3 likewise on the east edge
(R0), each 6 um from its partition. The 17-um band above the upper banks
carries the north partitions' feed buses, whose pins lie at the top of their
port edges, across the column and not on M6 over the banks. Their pin edges
face the middle of the column. The template store (MY) stands between the bank
pairs, 10 um west of the middle, so that its east side, where the east
partitions' feed pins and the output bus meet, has the wider passage. Soft
placement blockages cover both channels and reach 5 um into the column, so
that the channels carry the record buses rather than cells' own wires; repair
buffers may still stand there. The partitions' grid stops a 2-um halo short
of each partition, so that the router can reach the M6 pins beside it.
Global route keeps a quarter of M2 to M4 and a tenth of M5 to M7 in reserve.
The router's crosstalk buffering, which no limit asks for, is turned off at
this level (the tools' README, section Hooks): it took about 12,000 buffers in
the channels and overflowed global routing. The top's logic fills the rest of
the column, between the banks and the partitions' port edges, so the feed bus
and the span buses run across the column and not around the partitions.

The record ports stand within the channels on the west and east edges,
between the two partitions of each side. The AXI4-Lite, clock and reset pins
are on the north edge and the test pins on the south edge, each over the
centre column. Top signals use M2 to M7, and M8 and M9 carry power only.

Power
-----

The partition grid has M1 and M2 rails, M5 straps (0.12 um on a 3.6-um pitch)
and M6 straps (0.288 um on a 10.8-um pitch), with its supply pins on M6. The
M6 pitch is three times the M5 pitch because M6 is the only horizontal layer over
the transition tables, where the buses between the lane pairs and the fixup
cross. The SRAMs' M4 supply pins are reached from the M5 straps. The top has
M1 and M2 rails and M5 and M6 straps of the same widths, both on a 5.4-um
pitch, and adds M7 straps (0.544 um on a 10.8-um pitch for each
rail) that also reach the partitions' M6 pins, and an M8 and M9 mesh of 2.0-um
straps with one strap of each rail every 10 um.

The bumps are modelled as flip-chip pads of 16 um, VDD at (12.5 + 50i,
12.5 + 50j) um and VSS offset by 25 um in both directions. Only a pad that
lies wholly on the die is a bump. In the release 1.5 build on a clean
checkout of ``d14e2cf`` the die of either grade holds 45 VDD bumps (9 columns
of 5) and 36 VSS bumps (9 columns of 4). The top's floorplan stage gives each
bump to sign-off as three sources on the M9 strap under its pad, at its
centre and 6.4 um to either side. The mesh pitch is a fifth of the bump
pitch, so that both rails' bumps, 25 um apart, stand on straps of their own
rail. Static IR drop is at
most 3% per rail, shared as 1.0% inside the partition and 2.0% (14 mV) at the
top. The analysis assumes 3.0 mW for each 256x128 and 64x256 SRAM and 0.5 mW
for each 64x21.

Grid budget
~~~~~~~~~~~

The grid was sized before release 1.5, on the 488.2 by 238.7 um die with 50
VDD and 36 VSS bumps, from the current that sign-off drew: 233.6 mW at 0.7 V,
334 mA for each rail, of which each partition took 48.8 mW (70 mA, about
3.1 uA/um2). Every layer above M6 is 0.40 ohm a square, V6 and V7 cuts are
8.2 ohm and V8 cuts 6.3 ohm. Each bump fed 6.7 mA (VDD) or 9.3 mA (VSS).

.. list-table::
   :header-rows: 1

   * - path
     - resistance
     - estimate
   * - M8 and M9 mesh, from a bump into its 50 by 50 um cell
     - 2.0 um of each rail every 10 um, 2.0 ohm a square in each direction
     - 1.6 mV (VDD), 2.2 mV (VSS)
   * - M7, from an M8 strap of the rail down to a partition's M6 pin, at most 5 um
     - 0.74 ohm/um for each 0.544-um strap, carrying 33 uA/um of partition
     - 0.3 mV
   * - V7 and V6 cut arrays at each crossing
     - about 0.8 ohm for V7, 0.4 ohm for V6
     - 0.4 mV
   * - top share
     -
     - 14 mV

The mesh dominates the estimate. The first grid had one 1.6-um strap of each
rail every 50 um, 12.5 ohm a square, and would drop about 10 mV in the mesh
alone. It also met a limit of the analysis: sign-off's drop solver draws a
hardened block's current at the middle of each of its pin shapes, and the
partition's eleven whole-width M6 pin straps put its 70 mA at its centre line,
where one M7 strap and the M6 strap itself had to carry it. The top then
measured 9.79% on VDD (68.5 mV at ``u_engine3``). The partition's abstract
now gives each pin strap as pieces of 10.8 um, the top's M7 pitch, so that the
current is drawn along the strap where the top's M7 straps feed it.

.. list-table::
   :header-rows: 1

   * - grid (top, ``power`` and ``ir`` of sign-off)
     - VDD
     - VSS
   * - 1.6-um mesh every 50 um, whole pin straps
     - 9.79% (68.5 mV)
     - 9.83% (68.8 mV)
   * - the same mesh, pins in 10.8-um pieces
     - 1.53% (10.7 mV)
     - 2.07% (14.5 mV)
   * - 2.0-um mesh every 10 um, pins in pieces
     - 0.71% (4.9 mV)
     - 0.93% (6.5 mV)

The measured drop is above the estimate, because the top's own cells draw
their current through the M1 to M6 grid of the column and the channels. The
partition's own drop, in its own sign-off in the release run (commit
``9d86bc5``), is 0.67% on VDD and 0.72% on VSS against its 1.0%. It rose from
0.28% and 0.38% when the class maps' own M5 straps were narrowed to 0.12 um
(the run record on the top's M4.W.3 markers). In the release run the top
drops 0.69% on VDD and 0.95% on VSS (release 1.2, commit ``82bf84f``). The first row of the table is a
scratch run of sign-off's ``power`` and ``ir`` checks on the routed top of
commit ``c7adc53``, with each partition's 48.8 mW given to the drop solver.
The second reruns that run's drop script on the same layout with the pin
pieces added. The third is a scratch run of both checks on the routed top of
commit ``f43a1c9``. Top signals stop at M7, so the mesh may fill M8 and M9 up
to the deck's widest strap and its spacing for wide metal (1.0 um). M7 keeps
its signal tracks.

Scan
----

Scan flops are swapped in after the floorplan, each plain flop for its scan
twin of the same drive, with ``scan_en`` on its scan enable. The reset
synchronizers (found by name) and any flop without a scan twin stay plain.
After global placement the flops are stitched into chains by place. Each
chain runs on one clock, found by tracing the flop's clock pin back through
buffers and clock gates to its port.

At the top, each of chains 0 to 15 runs from ``scan_in[n]`` through a share
of the top's own flops to its partition's ``scan_in`` pin, and on through the
partition's chain to ``scan_out[n]``. The partition's placement lists its
chain lengths, and the top's placement reads them. The chains are shared
among the clocks in proportion to their flop counts, partition flops
included, with at least one of the level's own chains for each clock that
has flops at that level. Within a clock, the level's flops are shared out so
that every chain comes to the mean of that clock's chains. Each clock's
flops are then cut into bands by height, one band to a chain in the order of
the chains' end points (the ``scan_out`` port, or the partition's pin), and
each band is stitched along a serpentine through strips of eight rows, from
the end nearer the chain's scan input.

Shift time follows the longest chain, so every chain must hold within 10% of
the mean of the chains of its own clock, counting the flops inside a
partition. At the top, ``clk`` has 9,863 flops of its own and 4 x 6,523 in
the partitions, 35,955 in all, over 19 chains, a mean of 1,892.4 flops.
``axil_aclk`` has one chain of 377. The floorplan check (``make
check-targets``) walks every chain, counts the partition's flops by walking
its chains in its own layout, and fails a chain outside this band.

.. list-table::
   :header-rows: 1

   * - level
     - flops swapped
     - kept plain
     - chains
   * - ``rxe_engine``
     - 6,523
     - none
     - 0 to 3 on ``clk``: 1,631, 1,631, 1,631, 1,630
   * - ``rxe_top``
     - 10,240
     - 4 (the two reset synchronizers)
     - 0 to 15 on ``clk``: 261 of the top's and 1,631 of the partition's, or
       263 and 1,630 for each partition's chain 3, so 1,892 or 1,893;
       16 on ``axil_aclk``: 377; 17 to 19 on ``clk``: 1,893 each

The counts are from the placement of the balanced chains (``make
place-engine abstract-engine`` and ``make place-top
ENGINE_VIEW_SOURCE=abstract`` on ``a4b9467``, see the run record on the
balanced scan chains of the top). On the same netlist the earlier stitch,
with the top's flops on chains 16 to 19 alone, had a longest chain of 3,288
flops. No chain crosses a clock, and the clock gates open in shift through
their test enable, so no lockup latch is needed and none is inserted. No
chain ends on a synchronizer, since the synchronizers are on no chain. Every
scan flop has only the inverted output ``QN``, which drives the next flop's
scan input, so the data is inverted at each flop. A chain's polarity follows
from its cells' ``QN`` and any inverter that repair inserts, and it is read
from the final netlist. In shift mode ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 10 ns.

Sizes
-----

Release 1.5's clock gating removes the hold multiplexers of the gated
registers, so both levels shrink while their flops and SRAMs stay. ``LANES``
stays 4, because the 41 SRAMs fix it, and nothing is added to make up a size
(review finding G3). The figures are from release 1.5's release run
(``make signoff`` on a clean checkout of ``d14e2cf``) against release 1.4's.

.. list-table::
   :header-rows: 1

   * - level and grade
     - cells at synthesis, 1.4 to 1.5
     - placed cells, 1.4 to 1.5
     - utilization, 1.4 to 1.5
   * - ``rxe_engine``, 800 MHz
     - 27,469 to 18,156
     - 32,562 to 22,323
     - 55.9% to 55.9%
   * - ``rxe_engine``, 900 MHz
     - 27,326 to 18,634
     - 32,696 to 23,076
     - 56.1% to 56.0%
   * - ``rxe_top``, own logic, 800 MHz
     - 37,253 to 35,542
     - 51,129 to 44,856
     - 92.1% to 91.6%
   * - ``rxe_top``, own logic, 900 MHz
     - 37,444 to 35,763
     - 50,157 to 45,409
     - 92.1% to 91.7%

The partition now synthesizes 30% under its planned 26,000 instances, and
lost 9,300 cells against the review's estimate of 4,000; 5,781 of its 6,523
flops are gated. Its outline follows from the netlist at 56%, and the top
around it narrows to 1.93:1 (section Partition outline). The tables below give
release 1.4's detail.

The requirements estimate about 118,000 placed instances: 26,000 in each
partition and 14,000 in the top's own logic. Release 1.5 as built has 134,189
placed instances at 800 MHz and 137,754 at 900 MHz, SRAMs included and
filler, tap and decap cells aside, 1.14 and 1.17 times the estimate (release
1.4 had about 203,000). The RTL is the same four-lane design throughout, and nothing was
added or removed to approach a size.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - routed, without filler and decap
     - ceiling, and at synthesis
   * - ``rxe_engine``, each of four
     - 26,000
     - 27,469 cells, 6,523 flops, 11,327 um2 with its SRAMs
     - 36,455
     - 52,000; 78,000
   * - ``rxe_top``, own logic
     - 14,000
     - 37,253 cells, 10,244 flops, 12,811 um2 with its SRAMs
     - 56,748
     - 28,000; 42,000
   * - block
     - 118,000
     - 147,129
     - 202,568
     -

The synthesized partition lies 6% over its estimate. The top's own logic
synthesizes to 2.7 times its estimate, mostly in the substitution unit and
the feed, as the unit table at the end of this section shows. It stays
within the 42,000 cells that sign-off's ``size`` check allows at synthesis.
The growth from synthesis to routing is layout cells, not logic:

.. list-table::
   :header-rows: 1

   * - added in layout
     - ``rxe_engine``
     - ``rxe_top``
   * - taps
     - 3,913
     - 5,377
   * - hold buffers
     - 2,028 (2.2 for each of the 932 SRAM inputs on average)
     - 7,745
   * - setup and slew repair, port buffers
     - 3,030
     - 5,500
   * - clock tree
     - 214
     - 870

The estimate for the partition therefore becomes about 36,500 placed
instances, and for the top's own logic about 57,000, about 203,000 for the
block. The figures are from the
routed layouts of commit ``7b750fe`` (``make eco-engine eco-top``, counted
from the final DEF) and the synthesis summaries of the same commit. At
``LANES`` = 5 the partition synthesizes to 31,607 cells (``make trial``).

The table below shows where the top's own cells lie. A register, clock gate
or SRAM belongs to the unit in its instance path. The netlist is flat, so
every other cell is unnamed, and it belongs to the unit whose registers,
clock gates or SRAMs it reaches through unnamed cells alone. A cell that
reaches those of several units is counted in a row of its own, and a cell
that reaches only ports or partitions takes the unit of the registers that
feed it. The rotators hold no registers, so this rule counts their cells in
the substitution control, whose ``chunk_data`` registers they feed. The last
column comes from a second synthesis of the same RTL with the same settings,
in which every unit is kept as a module after optimization across the
borders. It names the rotators, and it puts 730 inverters at the module
borders into the top's own row. The flat columns add up to the synthesis
summary, and ``make unit-sizes`` fails if they do not. The figures are from
commit ``fdb044a`` (``make unit-sizes``), on the netlist of ``make
synth-top``, which is the release netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flops
     - cells, units kept
   * - record buffer, four SRAMs not counted
     - ``u_buffer``
     - 249
     - 0
     - 249
   * - distributor
     - ``u_distributor``
     - 3,575
     - 1,913
     - 3,515
   * - feed
     - ``u_feed``
     - 9,496
     - 1,889
     - 9,318
   * - substitution setup
     - ``u_subst.u_setup``
     - 7,540
     - 1,609
     - 7,529
   * - substitution rotators
     - ``u_subst.u_rotate_a``, ``u_subst.u_rotate_b``
     - in the control
     - 0
     - 1,041
   * - substitution packer
     - ``u_subst.u_pack``
     - 6,568
     - 2,620
     - 6,399
   * - substitution control, template SRAM not counted
     - ``u_subst``
     - 5,224
     - 1,282
     - 4,403
   * - table sequencer
     - ``u_csr.u_sequencer``
     - 1,299
     - 342
     - 1,249
   * - CSR and AXI4-Lite
     - ``u_csr``
     - 2,464
     - 573
     - 2,608
   * - resets and test enable
     - ``u_core_reset_sync``, ``u_axil_reset_sync`` and the registers of
       ``rxe_top``
     - 33
     - 16
     - 758
   * - cells that feed several units
     -
     - 805
     - 0
     -
   * - total
     -
     - 37,253
     - 10,244
     - 37,069

The substitution unit holds 52% of the cells and the feed 25%, and these two
explain the growth. Both keep their state in flops rather than SRAMs, and
most of their logic selects among many entries of it:

- The feed tracks 32 lane slots and queues up to 32 records, every field in
  flops. Each cycle it grants one slot and reads that slot's fields through
  32-way selectors, and it picks a free slot for the oldest record, so its
  logic outnumbers its flops four to one.
- The packer stages 16 slots of 16 bytes in 2,048 flops, each byte behind a
  clock gate of its own (272 gates in the unit), and reads the head slot onto
  the 128-bit output through a 16-way selector.
- The setup holds three records of 216 bits and three span entries of 167
  bits in flops, and selects among the four partitions' span reports, each
  167 bits wide.
- The substitution control carries 128-bit literal and chunk words through
  its issue, align and chunk stages, and the two 128-bit byte rotators add
  about 1,040 cells.

The distributor keeps the row and bank of each of the 64 buffers in 1,152
flops, and its input skid buffer takes another 302. The CSR keeps six 32-bit
counters and eight 32-bit table words in flops, and its sequencer a 256-bit
row.

The rule leaves 805 cells (2.2%) to no single unit. Of these, 532 reach both
the CSR and its table sequencer (256 of them the substitution control too),
and 219 reach the substitution setup and control alone. Where a cell's loads
lie in one unit but its logic serves another, the rule counts it with the
loads. The kept run shows how far that moves the figures. Apart from the
top's own row and the substitution control with its rotators, every unit
lies within 180 cells of it, the feed (178) and the packer (169) furthest.

Throughput
----------

The block scans 16 bytes per cycle at most, one per lane. The locked goal is
15.5 bytes per cycle on the workload of 256-byte records with one match in
eight. The floors for short records follow from the costs that each record
pays once:

.. list-table::
   :header-rows: 1

   * - record length
     - floor (bytes per cycle)
     - reason
   * - 16
     - 12.0
     - one feed transfer, one span report and one output beat for every
       16 bytes; the shared feed bus and the output stream run at one word per
       cycle, and bank use is three in four, which leaves little room to
       recover a lost cycle
   * - 32
     - 14.0
     - as above, at half the cost per byte
   * - 80
     - 14.5
     - a partly filled last word costs a full feed transfer and output beat

900-MHz grade
-------------

The 900-MHz grade serves DDR5-7200 channels, whose transfer rate over eight
gives a core clock of 900 MHz. It is built from the RTL, floorplan scripts,
cell lists and margins of the 800-MHz grade, which stays the main product.
``make signoff GRADE=900`` builds it into ``build/900`` and signs it off with
``signoff/rxe_engine_900.toml`` and ``signoff/rxe_top_900.toml``. Only the
periods, the port budgets and the SRAMs' assumed power differ:

.. list-table::
   :header-rows: 1

   * - item
     - 800-MHz grade
     - 900-MHz grade
   * - ``core_clk`` (function mode)
     - 1,250 ps
     - 1,111 ps
   * - ``axil_clk`` (function mode), divided by two
     - 2,500 ps
     - 2,222 ps
   * - record input ``rec_in_*``, west, each way
     - 500 ps (40%)
     - 444 ps
   * - record output ``rec_out_*``, east, each way
     - 550 ps (44%)
     - 489 ps
   * - AXI4-Lite ``s_axil_*``, north, each way (share of ``axil_clk``)
     - 1,000 ps (40%)
     - 889 ps
   * - top scan ports in function mode, where they are idle
     - 625 ps (half the period)
     - 556 ps
   * - partition ports, outside the partition
     - 750 ps (60%)
     - 667 ps
   * - scan shift, both levels
     - 10,000 ps
     - 10,000 ps
   * - SRAM power for IR drop: 256x128 and 64x256, 64x21
     - 3 mW, 0.5 mW
     - 3.375 mW, 0.5625 mW (scaled by 900/800)

The periods and budgets are whole picoseconds. A budget computed as a share
of 1,111 ps (0.44 x 1,111 = 488.8 ps) lies under the specification's 489 ps,
and a period of 1,111.1 ps over its 1.111 ns. Each configuration gives them
as vars of its function mode, and the function-mode SDCs read those vars
(sign-off sets them; make passes them on to every tool). The grade's design
files, ``designs/rxe_top_900.json`` and ``designs/rxe_engine_900.json``, give
the bench and the power run the same periods (1.111 and 2.222 ns), and the
flow refuses to start when a design file's period differs from its
configuration's vars.

The partition's budgets follow from the top's as in the 800-MHz grade: of
each path between a register of the top and a register of the partition,
60% of the period lies outside the partition (the top's register, its
buffers and the wire across the centre column) and the rest, less the
uncertainty, inside it. At 1,111 ps that is 0.6 x 1,111 = 666.6 ps, written
as 667 ps, which leaves 444 ps inside.

The stage margins are the same in both grades (section Margins): each is an
absolute figure set by what global-route estimates, the tree and the flow's
timer read against sign-off, and none of these scales with the period.

Nothing in the floorplan scripts, the clock structure or the cell lists
differs between the grades:

* Floorplan: the partition keeps its core height of 112.05 um, and the
  floorplan stage derives the width for 56% from the grade's netlist, as
  always. In release 1.4 both grades' netlists gave the same sites, so both
  tops shared one die. The gated 900-MHz netlist needs 3,725 um2 of cells
  against 3,703 um2, so in the release 1.5 build on a clean checkout of
  ``d14e2cf`` its partition is 187.110 um wide against 186.732 um, and its
  top 460.404 um against 459.648 um (section Partition outline). The hold
  allowance stays five ``BUFx2`` at each SRAM input (340 um2): the routed
  900-MHz partition of release 1.4 holds 2,388 hold-repair cells (800 MHz:
  2,277), within the allowance, and sign-off reads it at 56.1%, inside the
  routed band of 55.5 to 56.5%. Release 1.3's
  held 3,547 and read 56.4%, since its timing ECO stage repaired every
  endpoint for a hold that missed the target by 0.03 ps (flow guide, section
  Margins).
* Clock structure: the SRAM clocks stay beside their nearest register leaf.
  Counted from the routed layouts, the hold-repair cells sit mostly on scan
  links, where a flop drives the next one's scan input directly (1,395 of
  2,277 in the 800-MHz partition, 5,639 of 7,625 at the top), and only 322
  and 264 at SRAM inputs. Taking the SRAM clocks one or two buffer levels
  earlier removed about 150 of the 418 cells at the 900-MHz partition's
  SRAM inputs, 5% of all, and was not taken (the run record "900-MHz grade:
  trial, hold-repair cells and closure").
* Cells: the same lists. The repair stages, which work to the grade's
  period, use more SLVT cells at 900 MHz: 3.0% of the top's instances
  (1.4% at 800 MHz) and 14 of the partition's 32,695, against the 35% limit.

Clearable counters (release 1.4)
--------------------------------

From release 1.4 a write clears an event counter (interface, section
Registers). From release 1.5 the clear is part of the configuration unit's
RTL (``rtl/rxe_csr.sv``), of the top bench and of the model. The partitions
take no part in it.

The clear crosses from the AXI4-Lite domain to the core domain at the 2:1
synchronous ratio. A write to a counter's word, accepted outside the core
reset with any strobe set, sets one of six registers ``clear_request`` on
``axil_clk`` for exactly one AXI4-Lite cycle, which spans two core cycles.
The core domain's flag ``clear_taken`` takes the OR of the six requests on
every core edge, and the clear acts while a request is set and the flag is
not, which is the first core cycle of the request alone. In that cycle the
counter loads the event of the same cycle (0 or 1), so an event is never
lost to a clear. The core reset keeps its priority. Launched on an
``axil_clk`` edge, which is also a ``core_clk`` edge, the request reaches the
counters in one core period (1,250 ps, or 1,111 ps at 900 MHz) as an
ordinary single-cycle path between the related clocks, with their 20 ps of
extra uncertainty for setup and hold.

Release 1.4's functional ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 made the change as a functional ECO of the routed top of each
grade, because both grades' layouts were signed off and the change touches
only the configuration unit. A new layout from the RTL would have placed,
clocked and closed the whole top again for about 0.3% of its cells. The RTL,
the bench's tests and the model's change were one patch, applied to copies
of the sources, and the ECO'd tops are built at that release's commit
(``c1d6c46``).

The ECO kept the released incrementers, put a clear gate at each counter
register's data input, and added the write decode and the clear request.
Copying the cones of the resynthesized RTL instead would have copied every
32-bit incrementer, since gate names do not match across two syntheses
(about 600 cells added and 400 or more removed). The cells that the patch
added, from its trial on release 1.3's 800-MHz top:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - function
   * - ``AND2x2`` (31 a counter) and ``AO32x1`` (one a counter)
     - 192
     - clear gates; bit 0 loads the event of the same cycle
   * - ``NOR2x1`` and ``INVx4``, one each a counter
     - 12
     - the counter's clear and its inverse, which drives 32 gates
   * - ``AND2``, ``AND3``, ``AND4``, ``NOR2``, ``OR2``, ``NAND2``, ``NAND3`` and ``INV``
     - 26
     - write decode, OKAY for a counter write, request selects, the OR of the requests
   * - ``SDFHx1``
     - 7
     - ``clear_request[0..5]`` on ``axil_clk``, ``clear_taken`` on ``core_clk``
   * - all
     - 237
     - 192 of them clear gates

Each new register was a scan flop on an ungated leaf net of its own clock,
stitched into the chain of that clock. The nets whose pins changed were
routed incrementally, and sign-off's ``frozen`` check held ports, pins,
outline, placement and clock trees to the layout without the clear, with the
seven new flops allowed as new sinks of the clock trees. The ECO's own
targets were bounded from the trial, which added 237 cells, removed,
resized and moved none, and rerouted 496 nets (the 467 nets whose pins
changed, and others that global routing took up around them). Each bound
left 10% for the repairs of either grade:

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - bound
   * - ``cells_added``
     - 237
     - 260
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 496
     - 546

Clock gating for power (release 1.5)
------------------------------------

Release 1.5 takes the clearable counters of release 1.4 into the RTL and
gates the clocks of the SRAMs and of the registers that hold their value in
most cycles. Function, ports, registers, latencies and throughput stay as
they are, and so do the released testbench and cases. At the head the
functional ECO stage and its configurations are retired, because the clear
is now part of the RTL. Release 1.4 and its ECO'd tops are built from their
own release commit (``c1d6c46``). The timing ECO stage of the flow stays.

Power targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 spends most of its workload power in clocks that run in every
cycle. Each of the 41 SRAMs takes 2.69 pJ on its clock pin on every edge, with
or without ``ce_in`` (19.4 mW in a partition at 800 MHz, 10.8 mW at the
top), and a flop costs about 0.9 uW on its clock pin whether it loads or not.
The targets are the revision's own and stand as goals in the project's
configurations. Every target of the specification stays as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5 target
   * - partition power, workload at TT (sign-off)
     - 48.95 mW (800 MHz), 55.10 mW (900 MHz)
     - at most 44.0 and 49.6 mW
   * - block power, workload at TT (the top's ``power_mw``)
     - 233.7 mW (800 MHz), 263.0 mW (900 MHz)
     - at most 210.3 and 236.7 mW
   * - block power at idle (``make power-idle``)
     - 211.80 mW (800 MHz), 238.01 mW (900 MHz)
     - at most 116.5 and 130.9 mW (55%)

The workload targets are 10% under release 1.4. The saving is estimated at
about 7 mW a partition: about 3 mW from the word buffers and tag registers,
1 mW from other register groups, 1 mW from clock buffers and 2 mW from the
fixup's rule store, whose clock now runs only in the cycles that read it. At
the workload the lanes' SRAMs are read in nearly every cycle, so their
saving lies at idle. At the top the banks are busy three cycles in four, so
gating them saves at most 2.15 mW, and the template store at most another
2.15 mW. With about 1 mW from the top's register groups the top saves about
5 mW, and the block about 33 mW or 14%, which leaves room for the gates' own
power and for the tree through them.

At idle the clocks run with tables loaded and no records and no register
traffic. Release 1.4 then draws 90.6% of its workload power at 800 MHz (run
record "Power by kind and at idle, release 1.4"). The SRAMs' assumed power and
leakage, 88.3 mW or 42% of that idle figure, cannot be gated, so the idle
target asks the rest to fall by 77%. The idle figure rests on the SRAMs' assumed power and on a
typical-only SRAM model, so it is an estimate.
