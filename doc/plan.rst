Fiesole-RXE plan
================

Fiesole-RXE is the tagged-DFA capture-and-replace engine of the query offload
chip, built in ASAP7 at 800 MHz. Records of 0 to 256 bytes enter on a 128-bit
stream at the west edge and leave rewritten at the east edge. Sixteen lanes
scan one byte per cycle each, four in each of four copies of the hardened
engine partition ``rxe_engine``. The top ``rxe_top`` holds the record buffer,
the distributor and feed, the substitution unit and the AXI4-Lite registers.
The interface page gives what is seen at the ports and registers. This page
gives the structure behind it, the floorplans, the clocks and the derivation
of sizes and margins.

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
     - ``rst_n`` through ``rxe_reset_sync`` (two stages, asserted
       asynchronously, released on ``clk``)
     - the next stage only
   * - ``core_reset_clean``
     - two registers after ``core_reset_sync``
     - clears ``rec_in_ready`` and ``rec_out_valid``, and is read by the
       AXI4-Lite domain
   * - ``core_reset``
     - two registers after ``core_reset_clean``
     - every core register of the top, and the register that drives each
       partition's ``rst`` (fed from the stage before, so that the partitions
       and the top leave reset on the same edge)

The AXI4-Lite domain reads ``core_reset_clean | core_reset`` as an ordinary
synchronous input, registered once. Both are clean registers of the core
domain, so no AXI4-Lite register ever samples an edge that is not on ``clk``.
Because the AXI4-Lite register samples on every other core edge, it has seen
the reset before ``core_reset`` rises, and it sees the core free only after
``core_reset`` has fallen. This is the fix for the hazard of an asynchronously
asserted copy feeding running logic.

The AXI4-Lite reset is built the same way on ``axil_aclk``:
``axil_reset_sync`` (``rxe_reset_sync``), then ``axil_reset_clean`` (one
register), which clears the AXI4-Lite ready registers, then ``axil_reset``
(one register), which clears the configuration registers and the slave's
state.

Every register but the synchronizers' has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one.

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

At full rate the write, the feed and the substitution each take one access in
four bank-cycles on average, three in four in all, for every record length,
because the start bank rotates. A feed read is registered only for a word that
may be fed (see below).

Distributor
~~~~~~~~~~~

``rxe_distributor`` takes beats from the input skid buffer, allocates a
buffer slot from a free list at a record's first beat, writes each
byte-carrying beat, and applies the malformed-input rules. It keeps a table
of 64 entries of row index and start bank, read by the substitution unit, and
tells the feed of each new record (slot and start bank) and of the progress of
the record that is arriving.

A record's newest word is not released to the feed until another
byte-carrying beat or the last beat has arrived, or the record has reached
256 bytes. The feed therefore always sends a record's last byte with
``feed_last``, and a transfer of count 0 occurs only for a record of 0 bytes.
This keeps the span latency bound for a record whose last beat is empty and
arrives late.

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
cycle. Each slot has a two-word input buffer fed by the top, and counts the
record's length from the transfers' byte counts. The pipeline for one byte is:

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

A transfer of count 0 goes through F to A as an end marker without a byte. In
the cycle after a record's last byte (or end marker) leaves A, the slot copies
its final state, tags, length, error flag and buffer slot into its done copy,
with state 0 and all tags unset for a record of 0 bytes. The slot does not
issue a record's last byte or end marker at F while its done copy is full or
is about to be filled by the record ahead, so a done copy is never
overwritten and records finish in order. This is the only stall besides an
empty input buffer.

``rxe_tag_file`` holds the sixteen 9-bit tags of each slot and the done copies,
behind a clock gate that runs while the lane has work.

Fixup
~~~~~

Each lane pair (lanes 0 and 1, lanes 2 and 3) multiplexes the done copies of
its four slots onto one bus. ``rxe_fixup`` sits between the pairs, takes one
done copy per cycle in round-robin order, reads ``u_rules`` at its final state,
applies the 16 tag rules through 16-way selects, and registers the span report
at the partition port. Counted from the transition-table read of the last
byte (cycle 0): N in cycle 1, A in 2, done copy valid in 3, grant registered
in 3, rules read in 4, rules applied and registered in 5, and the report valid
at the port in 6, two cycles inside the bound of 8. An assertion in
``rxe_engine`` checks the bound in simulation for every record that meets no
other report.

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

Configuration
~~~~~~~~~~~~~

``rxe_csr`` holds the AXI4-Lite slave and registers in the AXI4-Lite domain,
and the counters and the table sequencer in the core domain. A table command
copies the table, lane, row, data and code into core registers in one
transfer, so an AXI4-Lite reset cannot mix rows. The sequencer sends the eight
staging words and the table command to the partitions on the configuration
port (a write to all four, a read to the one that holds the lane), or accesses
``u_template`` through the substitution unit, and raises a done level that it
holds for two core cycles. ``TABLE_BUSY`` is a level of the core domain.

Module ports
------------

Internal ports between the top's units are given here so that the units can be
built apart. Widths are fixed for ``LANES`` = 4 and 64 buffer slots. All are
on ``clk`` unless stated, and every reset input is active high and
synchronous.

``rxe_distributor``: ``clk``, ``rst``, ``port_rst`` (closes
``rec_in_ready``), ``enable``, the ``rec_in_*`` ports, ``sub_plan_mask[3:0]``
(banks that the substitution unit will use in the next cycle), the write
request ``wr_en``, ``wr_bank[1:0]``, ``wr_row[7:0]``, ``wr_data[127:0]``
(registered, used in the next cycle), ``wr_plan_mask[3:0]`` (the banks of the
write just registered), the new-record notice ``new_valid``, ``new_buf[5:0]``,
``new_bank[1:0]``, the arriving record's progress ``cur_buf[5:0]``,
``cur_words[4:0]`` (words that may be fed), ``cur_final`` (its last beat has
been taken) and ``cur_last_count[4:0]`` (bytes in its last word, valid with
``cur_final``), the lookup ``info_buf[5:0]`` to ``info_row[15:0]`` and
``info_bank[1:0]``, the release ``free_valid``, ``free_buf[5:0]``, the counter
pulses ``count_in``, ``count_truncated``, ``count_bad_keep`` and ``idle``.

``rxe_buffer``: ``clk``, the two substitution reads ``sub_en[1:0]``,
``sub_bank0[1:0]``, ``sub_row0[7:0]``, ``sub_bank1[1:0]``, ``sub_row1[7:0]``,
the write request, the feed read ``fd_en``, ``fd_bank[1:0]``,
``fd_row[7:0]``, and ``bank_rdata[511:0]`` (bank k at ``[128k+127:128k]``,
valid in the cycle after the access), with scan and test inputs for the SRAM
wrappers where needed.

``rxe_feed``: ``clk``, ``rst``, the new-record notice and progress from the
distributor, ``sub_plan_mask[3:0]``, ``wr_plan_mask[3:0]``, the feed read
request, ``bank_rdata[511:0]``, and towards the partitions ``feed_valid[3:0]``,
``feed_lane[1:0]``, ``feed_slot``, ``feed_first``, ``feed_last``,
``feed_count[4:0]``, ``feed_buf[5:0]``, ``feed_data[127:0]`` (registered) and
``feed_credit[31:0]`` (partition p at ``[8p+7:8p]``).

``rxe_subst``: ``clk``, ``rst``, ``port_rst`` (closes ``rec_out_valid``), the
four partitions' span ports as flat vectors (``span_valid[3:0]``,
``span_ready[3:0]``, and each field with partition p at its p-th slice),
``info_buf``, ``info_row``, ``info_bank``, the reads ``sub_en``,
``sub_bank0``, ``sub_row0``, ``sub_bank1``, ``sub_row1`` and
``sub_plan_mask``, ``bank_rdata``, ``free_valid``, ``free_buf``, the
``rec_out_*`` ports, the template access of the table sequencer
``tpl_en``, ``tpl_write``, ``tpl_row[5:0]``, ``tpl_wdata[255:0]``,
``tpl_rdata[255:0]`` (valid in the cycle after a read), the counter pulses
``count_out``, ``count_match``, ``count_error`` and ``idle``.

``rxe_csr``: ``axil_aclk``, ``axil_reset_clean``, ``axil_reset``, the
``s_axil_*`` ports, ``clk``, ``core_reset``, ``core_reset_clean``,
``enable`` (to the core), ``core_idle``, the counter pulses, the partitions'
configuration ports as flat vectors (``cfg_valid[3:0]``, shared
``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``, ``cfg_rvalid[3:0]``,
``cfg_rdata[127:0]``) and the template access.

``rxe_lane`` (parameter ``LANE``): ``clk``, ``rst``, the feed input already
registered and decoded for this lane (``in_valid``, ``in_slot``,
``in_first``, ``in_last``, ``in_count[4:0]``, ``in_buf[5:0]``,
``in_data[127:0]``), ``credit[1:0]``, the done copies of both slots
(``done_valid[1:0]``, and for slot k at slice k: ``done_state`` 6 bits,
``done_tags`` 144, ``done_length`` 9, ``done_error`` 1, ``done_buf`` 6,
``done_last_read`` 1, a one-cycle mark that the last byte's table read
happened, for the latency assertion), ``done_take[1:0]`` from the fixup, the
table port ``tbl_en``, ``tbl_write``, ``tbl_select[1:0]``, ``tbl_row[7:0]``,
``tbl_wdata[127:0]``, ``tbl_rdata[127:0]`` (valid two cycles after
``tbl_en``), ``active`` (the lane holds a record), and ``scan_en``,
``test_mode`` for its clock gate.

``rxe_fixup``: ``clk``, ``rst``, the two pair buses of done copies with
their slot numbers, the grant back to the lanes, the ``span_*`` ports, and the
rules-table port of the configuration logic.

Floorplan
---------

The figures below are first estimates, to be set from the first synthesis and
placement (see runs).

The partition core is about 190 by 112 um (21,300 um2), east to west along its
long axis, with its ports on the 112-um east edge. At 56% utilization it
holds 7,421 um2 of SRAM and about 4,500 um2 of cells. The four transition
tables (16.7 by 84 um) stand as vertical bars in two facing pairs, each pair
with two lanes' logic between the SRAMs' pin edges. The fixup SRAM and logic
sit between the pairs, and the class maps beside their lanes. The buses from
the fixup to the port edge cross the east pair on M5 and M6. Signals use M1 to
M6, and pins are on M4 and M6.

The top is a 2:1 rectangle of about 476 by 242 um. The partitions fill its four
corners, ``u_engine0`` and ``u_engine1`` on the west half (R0) and
``u_engine2`` and ``u_engine3`` on the east half (MY), with a 10-um channel
between each pair, so every port edge faces the centre column. The centre
column, about 84 um wide, holds the four banks (two on each side, facing
inward), the template store, the substitution unit between the banks, the CSR
at the north end, and the distributor and feed near the middle. Top signals
use M1 to M7, and M8 and M9 carry power only.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top adds M7 straps and an M8 and M9 mesh, fed from modelled
flip-chip bumps, VDD and VSS each on a 50-um pitch, given to sign-off as
sources on the M9 straps under each 16-um pad. Static IR drop is at most 3% per
rail, shared as 1.0% inside the partition and 2.0% at the top.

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
