Fiesole-RXE interface
=====================

Fiesole-RXE scans string records with a tagged DFA and rewrites the matched
part from a template. This page gives everything that is seen at the ports and
registers of the block (``rxe_top``) and of its engine partition
(``rxe_engine``), with the table formats that software writes. You can build a
testbench from it alone. The plan (the design specification) gives the
internal structure and the derivation of sizes and margins.

Conventions
-----------

Byte *i* of a 128-bit word is bits ``[8i+7:8i]``, and byte 0 comes first in a
record. Tag values are 9 bits. A tag holds a byte offset from 0 to 256, and the
value 511 means unset. Group *g* (0 to 7) is the pair of tags 2g (start) and
2g+1 (end). A group is valid when both tags are set, the start is not greater
than the end, and the end is not greater than the record length. A valid group
covers bytes start to end-1 of the record.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - clock name
     - function period
     - shift period
     - domain
   * - ``clk``
     - ``core_clk``
     - 1.25 ns
     - 10 ns
     - records, engines, substitution, counters, table sequencer
   * - ``axil_aclk``
     - ``axil_clk``
     - 2.5 ns
     - 10 ns
     - AXI4-Lite slave and configuration registers

``axil_aclk`` must rise with every other rising edge of ``clk`` (see the
integration notes for the allowed skew). Both resets are asynchronous and
active low.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - kept
   * - ``rst_n`` alone
     - ``rec_in_ready`` and ``rec_out_valid`` fall and stay low. Every record
       in the block is dropped. A record that was partly received or partly
       sent is abandoned, and both streams restart at a record boundary.
       Counters clear. A table command under way ends with SLVERR. A read
       or write of a counter, whatever its strobes, and a table command
       during the reset are answered with SLVERR and have no effect.
     - configuration registers (``CONTROL``, ``TABLE_*``), the AXI4-Lite slave
       and all table and template contents
   * - ``axil_aresetn`` alone
     - Every AXI4-Lite ready falls and every configuration register returns to
       its reset value, so ``ENABLE`` clears. A record whose first beat was
       accepted is taken to its last beat, and every accepted record is
       finished and sent. No new record is accepted until ``ENABLE`` is set
       again. A table command that was started goes on to its end in the core
       domain, its response is discarded, and ``TABLE_BUSY`` stays 1 until it
       ends. A ``TABLE_COMMAND`` write whose later transfer is at the first
       rising edge of ``axil_aclk`` after the fall is judged as usual and,
       if it starts, runs to its end (a table write in every lane). One whose
       later transfer is at the second edge is dropped and changes nothing.
       Neither is answered. A read command that goes on after the reset does
       not load its row into ``TABLE_DATA``, which keeps its reset value.
     - records in flight, counters, table and template contents

No port accepts a transfer while the logic behind it is in reset. A port
closes before its logic enters reset and opens only after every stage of that
reset has been released. The first access after a reset ends, in the first
cycle that the port is ready, is served normally.

Modes
-----

``func`` has ``scan_en`` and ``test_mode`` at 0. ``shift`` has both at 1, and
both clocks at 10 ns. In ``shift`` the scan chains from ``scan_in[n]`` to
``scan_out[n]`` shift once on each rising edge of their clock. Scan flops
and chains are inserted after synthesis, so at RTL ``scan_out`` is 0 and
``scan_in`` is unused. The integration notes give the chains of the delivered
block.

Ports of ``rxe_top``
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - function
   * - ``clk``, ``axil_aclk``
     - in
     - 1
     - north
     - core and AXI4-Lite clocks
   * - ``rst_n``, ``axil_aresetn``
     - in
     - 1
     - north
     - core and AXI4-Lite resets, active low, asynchronous
   * - ``rec_in_valid``, ``rec_in_ready``
     - in, out
     - 1
     - west
     - input stream handshake
   * - ``rec_in_data``
     - in
     - 128
     - west
     - 16 record bytes
   * - ``rec_in_keep``
     - in
     - 16
     - west
     - byte enables
   * - ``rec_in_last``
     - in
     - 1
     - west
     - last beat of a record
   * - ``rec_in_row``
     - in
     - 16
     - west
     - row index, taken from the first beat
   * - ``rec_out_valid``, ``rec_out_ready``
     - out, in
     - 1
     - east
     - output stream handshake
   * - ``rec_out_data``, ``rec_out_keep``, ``rec_out_last``, ``rec_out_row``
     - out
     - 128, 16, 1, 16
     - east
     - as on the input stream; ``rec_out_row`` is valid on every beat
   * - ``rec_out_match``
     - out
     - 1
     - east
     - the record was accepted by the rule set (valid on every beat)
   * - ``rec_out_error``
     - out
     - 1
     - east
     - a parity error was seen while the record was scanned (every beat)
   * - ``s_axil_*``
     - 
     - 
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - south
     - scan chains (chains 0 to 15 pass through engine *n/4*)

Every output port is driven from a register. Every input port is captured
in a register, with these exceptions: ``rec_out_ready``, ``s_axil_bready`` and
``s_axil_rready`` act in the cycle of the transfer (see sections Output stream
and AXI4-Lite), and ``scan_en`` and ``test_mode`` go to the clock gates' test
enable. Both streams follow the usual valid and ready rules: a beat moves when
valid and ready are both 1, valid never waits for ready, and a source holds
its beat stable while valid is 1 and ready is 0.

Input stream
------------

A record is a run of beats that ends with a beat with ``rec_in_last`` set.
Every beat but the last carries 16 bytes. On the last beat, ``rec_in_keep`` is
a contiguous low-order mask of 0 to 16 bytes, so a record of 0 bytes is one
beat with ``rec_in_keep`` 0. ``rec_in_row`` is read on the first beat only.
The block only carries it to ``rec_out_row``, so records in the block may
share a row index.

The block accepts the first beat of a record only while ``ENABLE`` is 1 and a
buffer slot is free. Later beats of a record are accepted whatever ``ENABLE``
is. A value written to ``ENABLE`` decides from the fourth core cycle after
the later transfer of the ``CONTROL`` write, so a first beat can still be
accepted in the third core cycle after a write that clears it. After
``axil_aresetn`` falls, no first beat is accepted from the sixth core cycle
after the first rising edge of ``axil_aclk`` that follows the fall.
``rec_in_ready`` can also fall for one cycle when the input write meets a
substitution read on the same buffer bank.

Malformed input is handled as follows. Each case is counted once per record in
the counter named.

.. list-table::
   :header-rows: 1

   * - input
     - handling
     - counter
   * - a beat before the last whose ``rec_in_keep`` is not ``16'hffff``
     - taken as 16 bytes, whatever the mask
     - ``BAD_KEEP``
   * - a last beat whose mask is not a contiguous low-order mask
     - bytes up to the highest set bit are taken, including those whose bit is
       0
     - ``BAD_KEEP``
   * - a record longer than 256 bytes
     - bytes past the 256th are dropped, and the first 256 are scanned and
       sent
     - ``TRUNCATED``
   * - a last beat that carries no byte (mask 0, or only bytes past the 256th)
     - ends the record and writes nothing
     - none

Length is counted in bytes, so a record of 256 bytes followed by an empty last
beat is a 256-byte record.

Output stream
-------------

Records leave in the order in which their scan completes, which is not the
arrival order. ``rec_out_row`` gives the record's row index. Every beat but
the last carries 16 bytes with ``rec_out_keep`` all ones, and the last beat
carries 1 to 16 bytes as a low-order mask. An empty output record is one
beat with ``rec_out_keep`` 0. The bytes of ``rec_out_data`` above
``rec_out_keep`` are driven 0. ``rec_out_row``, ``rec_out_match`` and
``rec_out_error`` are the same on every beat of a record.

``rec_out_ready`` is not captured in a register. It acts in the cycle of the
transfer, so a beat moves in exactly the cycle in which ``rec_out_valid`` and
``rec_out_ready`` are both 1, and the sink can lower ready in any cycle.

A record leaves unchanged when any of these holds: the final rule row of its
final state has ``ACCEPT`` 0, a parity error was seen, or its group 0 is not
valid after the final rules. Otherwise it leaves as its bytes before group 0,
then the expanded template, then its bytes from the end of group 0 on. The
output can be longer than 256 bytes.

``rec_out_match`` is 1 when ``ACCEPT`` was 1 and no parity error was seen,
whether or not group 0 is valid. ``rec_out_error`` is 1 when a parity error was
seen in the class map, the transition table or the final rule row used for the
record. A record with ``rec_out_error`` leaves unchanged with
``rec_out_match`` 0.

Scanning
--------

Every record starts in state 0 with all 16 tags unset. For each byte at offset
*p* (0 to 255), in order:

1. The class map row ``byte[7:2]`` gives four 5-bit fields, and field
   ``byte[1:0]`` gives the 4-bit class. Only that field's parity is checked,
   and odd parity marks the record in error. The parity of the other three
   fields is ignored.
2. The transition table row ``{state, class[3:2]}`` gives four 32-bit entries,
   and entry ``class[1:0]`` is used. Only that entry's parity is checked, and
   odd parity marks the record in error. The parity of the other three
   entries is ignored. Scanning goes on with the entry as read.
3. The entry's next state becomes the state.
4. The entry's two tag operations are applied. Both read the tags as they were
   before this byte. If both write one tag, operation 1 wins.

.. list-table:: tag operation codes
   :header-rows: 1

   * - code
     - operation
   * - 0
     - none
   * - 1
     - destination = *p*
   * - 2
     - destination = *p* + 1
   * - 3
     - destination = source

After the last byte, the final rule row of the final state is applied. Its
16 tag rules also read the tags as they were after the last byte, so their
order does not matter.

.. list-table:: final tag rule codes
   :header-rows: 1

   * - code
     - new value of tag *t*
   * - 0
     - kept
   * - 1
     - the record length
   * - 2
     - the value of tag ``SOURCE``
   * - 3
     - unset (511)

Templates
---------

Item *k* (0 to 7) of a template row is expanded in order until an end item or
the eighth item.

.. list-table::
   :header-rows: 1

   * - ``KIND``
     - item
     - expansion
   * - 0, 3
     - end
     - nothing, and expansion stops
   * - 1
     - literal run
     - pool bytes ``START`` up to, not including, ``min(START+LENGTH, 16)``;
       the run is cut at the end of the pool, for a ``LENGTH`` above 16 as
       well, and ``LENGTH`` 0 gives nothing
   * - 2
     - group copy
     - the record bytes covered by group ``GROUP``; nothing if the group is
       not valid

A group copy reads the record as it was received, so group 0 can be copied
into its own replacement.

Table formats
-------------

All tables are written and read through the indirect window of the register
map. Software writes raw rows, parity bits included, so a test can plant a
parity error. Bits marked reserved are stored and read back, take part in
parity where parity covers them, and are otherwise ignored.

.. list-table:: class map, 64 rows of 21 bits, row = ``byte[7:2]``
   :header-rows: 1

   * - bits
     - field
   * - ``[5k+3:5k]``, k = 0 to 3
     - class of the byte with ``byte[1:0]`` = k
   * - ``[5k+4]``
     - parity: the five bits ``[5k+4:5k]`` have even parity
   * - ``[20]``
     - reserved

.. list-table:: transition table, 256 rows of 128 bits, row = ``{state, class[3:2]}``
   :header-rows: 1

   * - bits of entry e = ``class[1:0]``, at row bits ``[32e+31:32e]``
     - field
   * - ``[5:0]``
     - next state
   * - ``[15:6]``
     - operation 0: ``[7:6]`` code, ``[11:8]`` destination, ``[15:12]`` source
   * - ``[25:16]``
     - operation 1: ``[17:16]`` code, ``[21:18]`` destination,
       ``[25:22]`` source
   * - ``[26]``
     - parity: the 32 bits of the entry have even parity
   * - ``[31:27]``
     - reserved

.. list-table:: final rules, 64 rows of 256 bits, row = final state
   :header-rows: 1

   * - bits
     - field
   * - ``[0]``
     - ``ACCEPT``
   * - ``[6:1]``
     - template index
   * - ``[15:7]``
     - reserved
   * - ``[8t+17:8t+16]``, t = 0 to 15
     - rule code of tag t
   * - ``[8t+21:8t+18]``
     - ``SOURCE`` of tag t
   * - ``[8t+23:8t+22]``
     - reserved
   * - ``[254:144]``
     - reserved
   * - ``[255]``
     - parity: the 256 bits of the row have even parity

.. list-table:: templates, 64 rows of 256 bits, row = template index
   :header-rows: 1

   * - bits
     - field
   * - ``[8i+7:8i]``, i = 0 to 15
     - literal pool byte i
   * - ``[128+16k+15:128+16k]``, k = 0 to 7
     - item k: ``[15:14]`` ``KIND``, ``[3:0]`` ``START`` or ``[2:0]``
       ``GROUP``, ``[8:4]`` ``LENGTH`` (0 to 31, see section Templates),
       others reserved

Templates carry no parity.

Register map
------------

Registers are 32 bits wide at word addresses. Write strobes act byte by byte on
read-write registers. Unused bits read 0 and ignore writes. ``CONTROL``,
``TABLE_SELECT`` and ``TABLE_ROW`` have all their fields in byte 0, so a write
to them without ``wstrb[0]`` changes nothing and is answered with OKAY. A
counter takes its strobes as a whole: any strobe clears all 32 bits, and a
write with no strobe set changes nothing and is answered with OKAY. The
core reset comes first, so during it a counter write is answered with SLVERR
whatever its strobes (see section Clearing the counters). An address that is
not listed, and a write to ``ID`` or ``STATUS``, is answered with SLVERR and
has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x52584531``
     - block identifier
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` ``ENABLE``: new records may be accepted
   * - ``0x008``
     - ``STATUS``
     - RO
     - see field
     - ``[0]`` ``IDLE`` (no record in the block), ``[1]`` ``CORE_RESET``
       (the core domain is in reset), ``[2]`` ``TABLE_BUSY`` (a table command
       is under way in the core domain)
   * - ``0x010``
     - ``TABLE_SELECT``
     - RW
     - 0
     - ``[1:0]`` table (0 class map, 1 transition table, 2 final rules,
       3 templates), ``[7:4]`` lane (0 to 15) for a read; reads back as
       written, with ``[3:2]`` 0
   * - ``0x014``
     - ``TABLE_ROW``
     - RW
     - 0
     - ``[7:0]`` row; the upper bits are ignored for tables of 64 rows
   * - ``0x018``
     - ``TABLE_COMMAND``
     - WO
     - 
     - write ``[1:0]`` = 1 to write the row from ``TABLE_DATA``, 2 to read it
       into ``TABLE_DATA``; a write without ``wstrb[0]`` counts as code 0; a
       read returns 0 with OKAY
   * - ``0x020`` to ``0x03c``
     - ``TABLE_DATA0`` to ``TABLE_DATA7``
     - RW
     - 0
     - row bits ``[32n+31:32n]``; they hold what software last wrote, and a
       read command loads all eight, with 0 above the table's width
   * - ``0x040``
     - ``RECORDS_IN``
     - WC
     - 0
     - records whose first beat was accepted
   * - ``0x044``
     - ``RECORDS_OUT``
     - WC
     - 0
     - records whose last beat was sent
   * - ``0x048``
     - ``MATCHES``
     - WC
     - 0
     - records sent with ``rec_out_match``
   * - ``0x04c``
     - ``PARITY_ERRORS``
     - WC
     - 0
     - records sent with ``rec_out_error``
   * - ``0x050``
     - ``TRUNCATED``
     - WC
     - 0
     - records longer than 256 bytes
   * - ``0x054``
     - ``BAD_KEEP``
     - WC
     - 0
     - records with a malformed keep mask

WC registers are read-only registers that a write clears. Counters are 32
bits, wrap, and are reset by ``rst_n`` only. A counter counts in the core
cycle given here:

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - ``RECORDS_IN``
     - three core cycles after the record's first beat moves at the input
       port, or later
   * - ``TRUNCATED``, ``BAD_KEEP``
     - once per record, three core cycles after its last beat moves at the
       input port, or later
   * - ``RECORDS_OUT``, ``MATCHES``, ``PARITY_ERRORS``
     - two core cycles after the record's last output beat moves

The input counters count when the beat leaves the input skid buffer. A beat
that carries bytes waits there in every cycle in which the substitution unit
reads the buffer bank that the beat is to be written to, and the beats behind
it wait too. Each such cycle makes the count one core cycle later. These
waits can follow one another for several cycles, so no latest cycle can be
given.

A core cycle in which a counter counts, or is cleared, is the one that ends
with the rising edge of ``clk`` at which its new value takes effect. A
counter read returns the counts made up to the first core cycle of the
AXI4-Lite cycle after its address transfer.

``STATUS`` has no reset value of its own: it shows the state of the block.
A read returns ``IDLE`` 0 when its address transfer is at or after the edge
at which a record's first beat moves at the input port, and ``IDLE`` 1 again
when it is at or after the edge at which the last output beat of the last
record in the block moves. A read returns ``TABLE_BUSY`` 1 when its address
transfer is one or more AXI4-Lite cycles after the later transfer of a
``TABLE_COMMAND`` write that starts a command, and ``TABLE_BUSY`` 0 again
when it is at or after the edge at which that write's ``s_axil_bvalid``
rises. A ``TABLE_COMMAND`` write is judged on the ``IDLE`` that a read
returns when its address transfer is at the write's later transfer, so a
command that races a first beat is refused when the beat moves at or before
that edge.

A read that returns ``CORE_RESET`` 1 returns ``IDLE`` 1 and ``TABLE_BUSY``
0, from the first such read to the last.
``CONTROL``, ``TABLE_SELECT``, ``TABLE_ROW`` and ``TABLE_DATA*`` are reset by
``axil_aresetn`` only.

Clearing the counters
---------------------

From release 1.4 a write to a counter clears it. Release 1.3 and earlier
answered every counter write with SLVERR and left the counter as it was.
Reads are the same in both.

A write to a counter with any strobe set is answered with OKAY and clears
all 32 bits, whatever its data. The clear acts in exactly one core cycle for
each such write, the first core cycle of the AXI4-Lite cycle in which
``s_axil_bvalid`` rises. That is two AXI4-Lite cycles after the cycle of the
later of the address and data transfers. In that core cycle the counter
loads 1 if it counts an event in it, and 0 otherwise. Other counters are not
affected.

A counter write sees ``CORE_RESET`` as it is in the AXI4-Lite cycle after the
write's later transfer. That is the value that a ``STATUS`` read returns
when its address transfer is in the same cycle as the write's later
transfer, so the write is refused exactly when that read returns
``CORE_RESET`` 1. A refused write has no effect. A write that sees
``CORE_RESET`` 0 just before it rises clears its counter, and the core reset
then clears every counter.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write that sees ``CORE_RESET`` 1, with any strobes or none
     - SLVERR, no effect
   * - write with no strobe set
     - OKAY, no effect
   * - write with any strobe set, ``wstrb`` 0001 included
     - OKAY, all 32 bits cleared
   * - an event counted in the core cycle of the clear
     - counted after the clear, so the counter holds 1 and no event is lost
   * - an event counted in the core cycle before the clear
     - cleared with the rest
   * - another counter counts in the core cycle of the clear
     - it counts as usual
   * - read whose address transfer is in the cycle of the write's later
       transfer
     - the value before the clear
   * - read whose address transfer is one or more cycles later
     - the value after the clear, with the events counted since
   * - write that sees ``CORE_RESET`` in the AXI4-Lite cycle in which it rises
     - SLVERR, no effect
   * - write that sees ``CORE_RESET`` in the first AXI4-Lite cycle in which
       it is 0 after the core reset
     - OKAY, and the counter, 0 since the reset, is cleared
   * - write offered during an AXI4-Lite reset alone
     - not taken while the readies are low, then served like any other
       access once the port opens; the counters keep their values and go on
       counting through this reset
   * - write whose address and data were both taken before the AXI4-Lite
       reset closed the port
     - the counter is cleared, and the response can be lost

A read whose address transfer is in the cycle of the write's later transfer
returns the counts made up to two core cycles before the clear. An event
counted in the core cycle just before the clear is therefore in neither the
value read nor the counter after the clear.

After ``axil_aresetn`` falls, the readies keep to their offers until the
second rising edge of ``axil_aclk``, and are low from that edge. A counter
write whose address and data were both taken by that edge clears its
counter, since the AXI4-Lite reset does not reach the counters, but its
response can be lost.

Table commands
--------------

A write to ``TABLE_COMMAND`` starts a command unless it is refused. Only a
command that starts is answered when it ends. A refused one is answered two
``axil_aclk`` cycles after the cycle of its later transfer, like any other
write. A ``TABLE_COMMAND`` write offered while a command runs is taken once
that command has ended, and is then judged. A write of the transition table,
class map or final rules goes to every lane, since all lanes run one rule
set. A read takes the row from the lane that ``TABLE_SELECT`` names. A read
of the final rules comes from the partition that holds that lane, and a read
of a template ignores the lane. A command is refused with SLVERR, and changes
nothing, when any of these holds as it is written:

* ``ENABLE`` is 1, or ``IDLE`` is 0, because every table has one port that the
  engines read in every cycle of a scan;
* ``CORE_RESET`` is 1;
* the code is not 1 or 2.

A command that is under way when the core reset reaches the AXI4-Lite side,
about three core cycles after ``rst_n`` falls, ends with SLVERR. The rows it
was writing can then hold either their old or their new contents, and
``TABLE_DATA`` is left as it was. A command that ends within those three
cycles ends with OKAY, and its effect is complete. The command copies the
table, lane, row and data into the core domain when it starts, so
``axil_aresetn`` during a command cannot mix old and new data in a row.

AXI4-Lite
---------

The slave takes one write and one read at a time. The write address and write
data channels are independent and can arrive in either order. Reads and writes
are served side by side, so ``STATUS`` can be polled while a table command is
under way. Address bits ``[1:0]``, ``s_axil_awprot`` and ``s_axil_arprot`` are
ignored. Every response is OKAY unless this page says SLVERR. A read that is
answered with SLVERR returns data 0.

.. list-table::
   :header-rows: 1

   * - signal
     - behaviour
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - one-cycle offers: while its channel is free, each is 1 in one
       ``axil_aclk`` cycle of two, and the channel's inputs go straight into
       registers. The write channels stay closed while a write response is
       pending and while a table command runs, also one that an AXI4-Lite
       reset left running. The read channel stays closed while a read
       response is pending.
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - valid two ``axil_aclk`` cycles after the cycle of the later of the
       address and data transfers, except that a ``TABLE_COMMAND`` write that
       starts a command is answered when the command ends
   * - ``s_axil_bready``, ``s_axil_rready``
     - act in the cycle of the transfer: they reach the ``s_axil_bvalid`` and
       ``s_axil_rvalid`` registers through one gate each

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a table command while records are scanned
     - refused with SLVERR (``ENABLE`` or ``IDLE``)
   * - ``rst_n`` against an AXI4-Lite access to a counter or a table command
     - SLVERR while ``CORE_RESET`` is 1; an access in the first cycle after it
       clears is served
   * - ``rst_n`` against a table command under way
     - SLVERR, see table commands
   * - ``axil_aresetn`` against a table command under way
     - the command ends in the core domain and its response is discarded
   * - input write and substitution read on one bank
     - the write wins while at least 8 buffer slots are free, otherwise the
       substitution read wins and ``rec_in_ready`` can be low for one cycle
   * - input write or substitution read against a feed read on one bank
     - the feed read waits; the order is otherwise free
   * - two tag operations on one tag
     - operation 1 wins
   * - a record scanned while ``ENABLE`` falls
     - finished and sent
   * - write and read of one register in one cycle
     - the read returns the old value, for a counter the value before the
       clear
   * - clear of a counter and an event that it counts in one core cycle
     - the event is counted after the clear, so the counter holds 1

Engine partition ``rxe_engine``
-------------------------------

``LANES`` is 4. All ports are on the partition's east edge and are clocked by
``clk``. ``rst`` is active high and synchronous, and comes from a register of
the top. Every output comes from a register. Every input is captured in a
register inside the partition, except ``span_ready`` (see section Spans) and
``scan_en`` and ``test_mode``, whose OR drives the clock gates' test enable.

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
   * - ``feed_valid``
     - in
     - 1
     - a word for this partition
   * - ``feed_lane``, ``feed_slot``
     - in
     - ``$clog2(LANES)``, 1
     - lane and record slot (0 is A, 1 is B)
   * - ``feed_first``, ``feed_last``
     - in
     - 1
     - first and last transfer of a record
   * - ``feed_count``
     - in
     - 5
     - bytes in the word, 0 to 16, from byte 0
   * - ``feed_buf``
     - in
     - 6
     - buffer slot of the record
   * - ``feed_data``
     - in
     - 128
     - the word
   * - ``feed_credit``
     - out
     - ``2*LANES``
     - bit ``2*lane+slot`` is 1 for one cycle each time that slot frees an
       input word
   * - ``span_valid``, ``span_ready``
     - out, in
     - 1
     - span report handshake
   * - ``span_buf``
     - out
     - 6
     - buffer slot of the record
   * - ``span_match``, ``span_error``
     - out
     - 1
     - ``ACCEPT`` with no parity error, and parity error
   * - ``span_template``
     - out
     - 6
     - template index from the final rule row
   * - ``span_length``
     - out
     - 9
     - record length, 0 to 256
   * - ``span_tags``
     - out
     - 144
     - tag t after the final rules at ``[9t+8:9t]``
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - configuration transfer and its direction
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 16, 32
     - see below
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - answer to a configuration transfer
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan, as at the top

Feed
~~~~

Each record slot of each lane has an input buffer of two words. After reset
the sender holds two credits for every slot, spends one for every transfer to
it, and gets one back for every ``feed_credit`` pulse of that slot. A transfer
to a slot without credit is a fault of the sender.

A record is sent as transfers in word order. The first has ``feed_first`` 1,
and the last has ``feed_last`` 1. Every transfer but the last carries 16 bytes.
The last carries 1 to 16, or 0 when the record has no byte, in which case it is
also the first. ``feed_buf`` is the same on every transfer of a record. The
next record of a slot can follow its last transfer at once. A last transfer
of count 0 after transfers that carried bytes, which the top never sends,
ends the record with its state and tags as they stand.

Spans
~~~~~

The partition sends one span report for every record, matched or not, in the
order in which the records finish. A report is held until ``span_ready`` is 1.
``span_ready`` is not captured in a register: a report moves in exactly the
cycle in which ``span_valid`` and ``span_ready`` are both 1. ``span_tags``
holds the tags after the final rules, and ``span_match`` is 0 when
``span_error`` is 1.

From the cycle in which a lane reads the transition table for the last byte of
a record to the cycle in which its report is valid at the port is 6 cycles,
and must be at most 8. The bound applies to a record when, from that read
until its report appears, ``span_ready`` stays 1 and no other record of the
partition waits for its report. The same slot reads the transition table
for the last byte of its next record 8 cycles after that read at the
earliest, so records of 1 byte on one slot finish at one every 8 cycles.

Configuration
~~~~~~~~~~~~~

The partition holds one 256-bit staging row. Every transfer is answered by
exactly one ``cfg_rvalid`` pulse, and the sender waits for it before the next
transfer. ``cfg_rdata`` is valid with ``cfg_rvalid`` and is 0 for a write.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - ``cfg_write``
     - action
   * - ``{3'b000, 10'b0, word[2:0]}``
     - 1
     - staging bits ``[32*word+31:32*word]`` = ``cfg_wdata``
   * - ``{3'b000, 10'b0, word[2:0]}``
     - 0
     - ``cfg_rdata`` = staging bits ``[32*word+31:32*word]``
   * - ``{3'b001, table[1:0], lane[2:0], row[7:0]}``
     - 1
     - write the staging row, cut to the table's width, to ``row`` of
       ``table`` (0 class map, 1 transition table, 2 final rules) in every
       lane; ``lane`` is ignored
   * - ``{3'b001, table[1:0], lane[2:0], row[7:0]}``
     - 0
     - read ``row`` of ``table`` in lane ``lane`` into the staging row, with 0
       above the table's width

The final rules are one table per partition, and ``lane`` is ignored for
them. A read of the class map or the transition table whose ``lane`` is
``LANES`` or more is answered with ``cfg_rdata`` 0 and leaves the staging row
as it was. All other addresses are answered with ``cfg_rdata`` 0 and no
effect: those in the staging range with any of bits ``[12:3]`` set (for
example ``16'h0008``), those with ``table`` 3, and ``16'h4000`` and above.
Table transfers are only sent while the partition is idle.

A table transfer is answered 3 cycles after the partition captures it, and
every other transfer in the cycle after.
