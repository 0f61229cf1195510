============================
Tongariro-DCMP specification
============================

Tongariro-DCMP inflates raw DEFLATE records (RFC 1951) of up to 32 KiB of output. It is built in ASAP7
for a 900 MHz core clock and works in two passes. In pass one the decoder turns the compressed bits into
64-bit tokens at one Huffman symbol every two cycles. In pass two four copy lanes turn the tokens into
bytes at up to 32 bytes a cycle. The whole output of a record is assembled in the lanes' 16 SRAMs
(16 x 2 KiB) and then read out in order onto the 256-bit output stream. While one record is being
drained, the decoder already works on the next one.

Levels and units
================

The engine is built as three levels. The decoder and the lane are hardened partitions, and the top places
them and holds the logic that ties them together.

.. list-table::
   :header-rows: 1
   :widths: 10 24 24 42

   * - Level
     - Module and instances
     - SRAMs
     - Units
   * - top
     - ``dcmp_engine``
     - none
     - token dispatcher, round control, 4x4 crossbar, output drain, AXI4-Lite slave and registers,
       interrupt, reset synchronizers, port registers
   * - decoder
     - ``dcmp_decoder``, once as ``u_decoder``
     - 2 x 128x64 (decode tables), 4 x 256x64 (tokens)
     - bit aligner, dynamic-header table builder, table-driven symbol decoder, token writer with the
       output-offset prefix sum
   * - lane
     - ``dcmp_lane``, four times as ``u_lane0`` to ``u_lane3``
     - 4 x 256x64 (banks)
     - op input FIFO, copy engine, deferred queue, four bank ports with arbiter and read-modify-write
       merge, serve path for remote reads, drain read port

The engine holds 22 SRAM macros. The size of each level is given in section Cell counts.

Every SRAM is instantiated through ``dcmp_sram_256x64`` or ``dcmp_sram_128x64``, which wrap the kit's
``fakeram_256x64`` and ``fakeram7_128x64``. Both macros have a single read/write port and no write mask,
and read data appear after the clock edge that samples the address. Clock gates are instantiated only
through ``dcmp_clock_gate`` and synchronizers only through ``dcmp_sync``.

The design has one sizing parameter, ``DEFER_DEPTH``, the number of entries in each lane's deferred
queue. It is set in ``dcmp_pkg`` (16 planned, 12 to 32 accepted) and no instance overrides it. Over that
range the depth moves a lane by only about -900 to +3,700 cells against the depth of 16. We therefore
set it once, after the first synthesis, to the multiple of 4 that brings the lane nearest the estimate
of 20,000 cells, which is 12. A multiple of 4 keeps the ECO thresholds of three quarters and one half
on whole entries.

Cell counts
-----------

The requirements estimate each partition at about 20,000 cells and the top at about 11,000, which
makes about 111,000 for the engine. Every level came out larger, and the planned size of a level is
now its synthesized count with ``DEFER_DEPTH`` at 12, from the netlists of runs 24 to 26 (Runs, record
12). Counts are of standard cells, without the SRAM macros and, at the top, without the partitions. No
function was cut to come nearer the estimates. The decoder is 1,210 cells smaller than
in its first synthesis (section Outlines and utilization), because it has been synthesized flat since
the rebuild of Runs, record 10.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Flops
     - Over the estimate
   * - lane
     - 20,000
     - 24,262
     - 5,174
     - 21%
   * - decoder
     - 20,000
     - 23,802
     - 4,438
     - 19%
   * - top
     - 11,000
     - 22,102
     - 5,563
     - 101%
   * - engine (four lanes, decoder and top)
     - 111,000
     - 142,952
     - 30,697
     - 29%

The plan is held on the synthesized netlist, because the clock tree, hold buffers and repair add about
3% to 13% more cells in the layout. Neither scan nor clock gating explains the difference. The scan
stage replaces every flop by its SDFH twin one for one after synthesis, so full scan adds no cells, and
the clock gates are 37 ICG cells in a lane, 17 in the decoder and 21 in the top. What the estimates
missed is mostly storage in flops. The queues and FIFOs below are flops with a read multiplexer over
their entries.

The lane and the top are synthesized with their hierarchy, and their units are the module counts of
the synthesis report. Modules below the size that ORFS keeps are flattened into their parent, and
those are counted with the level's own module.

.. list-table:: Lane
   :header-rows: 1
   :widths: 50 20 15 15

   * - Unit
     - Instance
     - Cells
     - Flops
   * - op input FIFO, 16 entries
     - ``u_op_fifo``
     - 6,637
     - 2,354
   * - deferred queue, 12 entries
     - ``u_defer_queue``
     - 4,991
     - 1,769
   * - copy engine, with the op decoders of the FIFO head and the retry head
     - ``u_engine``
     - 5,655
     - 167
   * - op decoder at the input
     - ``u_op_decode``
     - 968
     - 0
   * - input and decode registers, two writers, serve queue, bank ports with arbiter and merge, serve
       and drain read paths, low-byte report
     - ``dcmp_lane`` itself
     - 6,011
     - 884

About half of the lane is its two op queues. An entry holds the 146-bit queue entry (the 113-bit op
and the 33 bits that the lane derives from it on arrival), so an entry costs about 300 cells, and the
two queues have 4,123 of the lane's 5,174 flops. ``DEFER_DEPTH`` is already at 12, the least the
requirements accept, and the planned depth of 16 would add about 1,600 cells (Runs, record 1).

The decoder is synthesized flat. Its flops and macros keep their instance names, so they are counted
by the first part of the name (``u_header_builder.build_table[0]`` is a flop of the header builder).
The other cells of the flat netlist are anonymous (``_22170_``), and each of them is counted with the
unit of the nearest named flop or macro in its fanout. The inverters on the output ports count with
the decoder's own port registers.

.. list-table:: Decoder
   :header-rows: 1
   :widths: 50 20 15 15

   * - Unit
     - Instance
     - Cells
     - Flops
   * - input FIFO, 16 beats
     - ``u_input_fifo``
     - 1,328
     - 1,117
   * - bit aligner
     - ``u_bit_aligner``
     - 6,143
     - 137
   * - header and table builder
     - ``u_header_builder``
     - 7,337
     - 1,303
   * - code-length store, 316 lengths
     - ``u_length_store``
     - 2,630
     - 1,264
   * - symbol decoder
     - ``u_symbol_decoder``
     - 3,000
     - 119
   * - token writer
     - ``u_token_writer``
     - 1,418
     - 226
   * - token store control
     - ``u_token_store``
     - 1,726
     - 187
   * - port registers
     - ``dcmp_decoder`` itself
     - 220
     - 85

In the decoder the code-length store, the input FIFO and the header builder, with its limit and base
registers for both codes, hold 3,684 of the 4,438 flops. The bit aligner's 128-bit window, which can give up any number
of bits and take a 64-bit refill in the same cycle, is 6,143 cells with only 137 flops.

.. list-table:: Top
   :header-rows: 1
   :widths: 50 20 15 15

   * - Unit
     - Instance
     - Cells
     - Flops
   * - input port
     - ``u_input_port``
     - 1,226
     - 452
   * - token buffer FIFO, 12 entries
     - ``u_token_buffer``
     - 1,451
     - 456
   * - token dispatcher
     - ``u_dispatcher``
     - 6,880
     - 1,435
   * - round control
     - ``u_round_control``
     - 1,024
     - 209
   * - 4x4 crossbar
     - ``u_crossbar``
     - 3,499
     - 396
   * - output drain, with its four-beat buffer
     - ``u_drain``
     - 3,892
     - 1,154
   * - output port
     - ``u_output_port``
     - 652
     - 291
   * - registers
     - ``u_registers``
     - 1,173
     - 193
   * - band pipeline registers, AXI4-Lite slave, status and reset synchronizers
     - ``dcmp_engine`` itself
     - 2,305
     - 977

The top is twice its estimate. The dispatcher alone is 6,880 cells. The input and output ports, the
token buffer and the pipeline registers of the band's buses (783 flops), none of which the
requirements list for the top, come to about 4,100 cells, and the drain's beat buffer of four 263-bit
entries to 3,115. The beat buffer is kept at four entries, with which the drain sends 16 bytes a
cycle (section Drain and output). With two entries it would send one beat every four cycles, 7.9 bytes
a cycle once each record's start is counted.

Data flow
=========

Input and pass one
------------------

Compressed beats enter the top's port registers on the west edge and go on to the decoder's bit
aligner. The aligner keeps a window of at least 64 valid bits and refills it 64 bits at a time. It also
carries the record's ``tlast`` and the number of valid bits that the record holds, so the decoder can
tell when it has run out of its own record and never reads bits of the next one. For a stored block
the aligner drops to the next byte boundary (RFC 1951, section 3.2.4).

The symbol decoder is a loop of two cycles:

1. The window is compared with the first-code registers, one per code length. This gives the code
   length and the code's canonical rank, and the rank is registered at the table SRAM's address pins.
2. The SRAM entry gives the symbol and its number of extra bits, and the window shifts by the code
   length plus the extra bits.

Every code length up to 15 bits is resolved inside the loop, so no second-level table is needed. One
turn of the loop handles one symbol, and a match takes two turns (length, then distance). Hand estimates
put the two stages at about 870 and 980 ps at the slow corner, with the SRAM's typical-only timing view
derated by 10%. These are estimates until the flow has timed the loop.

Header and table build
----------------------

For a dynamic block (RFC 1951, section 3.2.7) the header builder keeps the code-length code in
registers and the code lengths in a register file. It then writes the literal/length table into one
128x64 SRAM and the distance table into the other, each in canonical code order, so that the rank from
the first loop stage is the table address. A literal/length word holds four 16-bit entries (kind, value and
the symbol's whole bit count, code length plus extra bits), so 128 words cover the 288 literal/length
symbols. A distance word holds one entry. Keeping the whole bit count in the entry takes the adder off
the loop's shift path. A fixed block (RFC 1951, section
3.2.6) builds the same two tables from the fixed code lengths.

Symbol decoding waits for the tables, so this time is not hidden. Header decoding and table building
must take fewer than 1,500 cycles a block, fixed blocks included. The largest dynamic header has 19
code-length codes, 286 literal/length lengths and 30 distance lengths, and then needs 316 table writes.
At one step a cycle that is about 670 cycles, which leaves more than half of the bound for window
refills and stalls. An assertion in the header builder checks the bound on every block, counting from the cycle in
which the block header is taken to the first symbol decode of that block.

Tokens
------

The token writer turns symbols into 64-bit tokens and stamps each with the output offset of its first
byte, taken from a running prefix sum. Literals are packed up to four to a token. A pending literal
token is closed when it holds four bytes or when a match or end token follows it, and at no other point.
A block boundary does not close it, and the bytes of a stored block are literals like any other. Every
record ends with exactly one end token or error end token.

.. list-table:: Token format (64 bits)
   :header-rows: 1
   :widths: 12 12 18 58

   * - Bits
     - Field
     - Kinds
     - Meaning
   * - [63:62]
     - kind
     - all
     - 0 literal, 1 match, 2 end, 3 error end
   * - [61:46]
     - offset
     - all
     - output offset of the token's first byte. For end and error end, the number of bytes produced so
       far (0 to 32,768)
   * - [34:32]
     - count
     - literal
     - number of literal bytes, 1 to 4
   * - [31:0]
     - bytes
     - literal
     - byte i at [8i+7:8i] is output byte offset + i
   * - [24:16]
     - length
     - match
     - 3 to 258
   * - [15:0]
     - distance
     - match
     - 1 to 32,768 (32,768 is 16'h8000)
   * - [3:0]
     - status
     - end, error end
     - 0 for end, otherwise the error code (section Errors)

Every bit that the table does not give to a kind is 0, including the unused bytes of a literal token
with a count below 4. As an example, the literals "abc" followed by a match of length 10 at distance 3
give these three tokens:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Token
     - Value
   * - literal, offset 0, count 3, "abc"
     - 64'h0000_0003_0063_6261
   * - match, offset 3, length 10, distance 3
     - 64'h4000_C000_000A_0003
   * - end, offset 13, status 0
     - 64'h8003_4000_0000_0000

Offsets, the dispatch frontier and the watermark are 16 bits wide, because a full record ends at offset
32,768, which does not fit in 15 bits. Byte addresses inside the banks are 15 bits.

The four token SRAMs form two halves of 512 tokens (SRAMs 0 and 1, and SRAMs 2 and 3). Token i of a
half is word i[8:1] of SRAM i[0] of that half. Pass one fills one half while the other is sent to the
dispatcher, and the two swap when pass one has filled its half (or ended the record) and the other half
has been sent completely. A half holds tokens of one record only, and it is sent only when it is full
or ends a record. The decoder sends tokens in order on ``token_valid`` and ``token_data``, and the
dispatcher takes at most one token a cycle.

Output address map
------------------

Pass two writes each output byte straight to its final place. Byte address ``a`` (15 bits) is split as
follows.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Meaning
   * - granule ``G``
     - ``a[14:3]``
     - 8-byte granule, 4,096 in a full record
   * - lane
     - ``G[1:0]``
     - lane that owns the granule
   * - lane-local index ``L``
     - ``G[11:2]``
     - granule number inside the lane, 1,024 per lane
   * - bank
     - ``L[1:0]``
     - SRAM inside the lane
   * - word
     - ``L[9:2]``
     - word inside the bank
   * - byte
     - ``a[2:0]``
     - byte inside the word, byte p at bits [8p+7:8p]

Four consecutive granules always lie in four different lanes, so a 32-byte row of output holds one
granule of each lane, and output beat k is lane-local index k of all four lanes. For example, byte
0x1234 (4,660) lies in granule 0x246 (582), which belongs to lane 2 at lane-local index 0x91 (145). That
is bank 1, word 0x24 (36), byte 4. It leaves the engine in beat 145, which holds bytes 4,640 to 4,671,
on ``m_axis_tdata[167:160]``.

Granule ops
-----------

The dispatcher expands the tokens, in output order, into granule ops. It issues at most one op per lane
and so at most four ops a cycle, which is the 32 bytes a cycle of pass two. Literal bytes of
neighbouring tokens that fall into one granule are merged into one op. An op carries at most one copy
segment. A second copy segment in the same granule, or a segment that wraps past the end of its seed
(section Phase rule), starts a second op for that granule. Literal bytes that follow a copy segment in
its granule join that segment's op. Ops of one granule cover ascending, disjoint byte ranges and are
issued in that order.

.. list-table:: Granule op format (113 bits)
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - [112:101]
     - granule
     - ``G``. The lane takes ``L = G[11:2]`` and forms byte addresses as ``{G, p}``
   * - [100:93]
     - mask
     - bytes written by the op
   * - [92:85]
     - copy_mask
     - bytes filled by the copy segment, a contiguous subset of mask. The bytes in mask and not in
       copy_mask are literal bytes
   * - [84:21]
     - data
     - literal byte p at [8p+7:8p], zero elsewhere
   * - [20:6]
     - seed_base
     - 15-bit byte address of the copy source (below)
   * - [5:3]
     - seed_len
     - 0 for a linear copy, 1 to 7 for a repeating pattern with that distance
   * - [2:0]
     - phase
     - position in the seed of the op's first copy byte (pattern only, 0 otherwise)

The op's lowest byte is ``op_low = {G, p_low}``, where ``p_low`` is the first set bit of mask. With
``p0`` the first set bit of copy_mask, copy byte p takes its value from one of two source addresses.

* A linear copy (seed_len = 0) reads ``seed_base + (p - p0)``. Only distances of 8 and more are sent as linear
  copies, so every linear source lies below the granule's first byte.
* A pattern (seed_len = d, from 1 to 7) reads ``seed_base + ((phase + p - p0) mod d)``, where
  ``seed_base`` is the copy's start minus d, so the seed is ``[seed_base, seed_base + d)``.

Source bytes at or above ``op_low`` are literal bytes of the op itself and are taken from its data.
Only source bytes below ``op_low`` are read from the banks. The op's need is the highest such byte plus
one, or 0 when there is none, and the op may execute when need is at most the watermark ``F``. The bytes
read from the banks span at most two granules, which are consecutive and so belong to different lanes.

Phase rule
----------

For a copy that starts at byte s with distance d, output byte a (a >= s) takes byte
``s - d + ((a - s) mod d)``. Every granule of the copy therefore reads only the seed ``[s - d, s)``
and never a byte written by the same copy. A long overlapping copy thus depends on nothing but its
seed, and its granules can all execute in the same round. For d below 8 the dispatcher sends the
pattern with ``phase = (first copy byte of the op - s) mod d``. For d of 8 or more the source address
jumps back to the seed start once every d bytes, and a granule that contains such a jump is split into
two ops.

**Literal 0x00, then distance 1 and length 258.** This is the usual zero run that zlib writes at the
start of a record. The record holds bytes 0 to 258, all zero.

.. list-table::
   :header-rows: 1

   * - Granule (lane)
     - mask
     - copy_mask
     - data
     - seed_base
     - seed_len
     - phase
     - op_low
     - need
   * - 0 (0)
     - 8'hff
     - 8'hfe
     - byte 0 = 0x00
     - 0
     - 1
     - 0
     - 0
     - 0
   * - g = 1 to 31 (g mod 4)
     - 8'hff
     - 8'hff
     - 0
     - 0
     - 1
     - 0
     - 8g
     - 1
   * - 32 (0)
     - 8'h07
     - 8'h07
     - 0
     - 0
     - 1
     - 0
     - 256
     - 1

The seed of granule 0's op is its own byte 0, so its need is 0 and it executes as soon as it reaches
the copy engine. Every later op reads only byte 0 and may execute once ``F`` has passed it, which
happens as soon as granule 0 is written. Granule 32 is partial and costs a read-modify-write.

**"abc", then distance 3 and length 10.** The record holds "abcabcabcabca" (13 bytes).

.. list-table::
   :header-rows: 1

   * - Granule (lane)
     - mask
     - copy_mask
     - data
     - seed_base
     - seed_len
     - phase
     - op_low
     - need
     - result
   * - 0 (0)
     - 8'hff
     - 8'hf8
     - "abc" in bytes 0 to 2
     - 0
     - 3
     - 0
     - 0
     - 0
     - "abcabcab"
   * - 1 (1)
     - 8'h1f
     - 8'h1f
     - 0
     - 0
     - 3
     - 2
     - 8
     - 3
     - "cabca"

In granule 1 the phase is (8 - 3) mod 3 = 2, so byte 8 takes seed byte 2 ("c").

**Distance 20 across two lanes.** A copy of length 16 at distance 20 that starts at byte 40 writes
bytes 40 to 55 from bytes 20 to 35. It writes granules 5 and 6 (lanes 1 and 2), and each op reads two
granules in two other lanes, one on each read slot.

.. list-table::
   :header-rows: 1

   * - Granule (lane)
     - copy_mask
     - seed_base
     - seed_len
     - op_low
     - slot 0 reads
     - slot 1 reads
     - need
   * - 5 (1)
     - 8'hff
     - 20
     - 0
     - 40
     - granule 2 (lane 2)
     - granule 3 (lane 3)
     - 28
   * - 6 (2)
     - 8'hff
     - 28
     - 0
     - 48
     - granule 3 (lane 3)
     - granule 4 (lane 0)
     - 36

If the same copy were 24 bytes long, bytes 60 to 63 would wrap back to bytes 20 to 23. Granule 7 then
gets two ops, one for bytes 56 to 59 (copy_mask 8'h0f, seed_base 36) and one for bytes 60 to 63
(copy_mask 8'hf0, seed_base 20). Both are partial, so each costs a read-modify-write.

Watermark and lane reports
--------------------------

Round control keeps the resolved watermark ``F`` at byte precision. Every byte below ``F`` is final in
its bank. Each lane reports on ``low_valid`` and ``low_byte`` the lowest ``op_low`` of the ops it holds
that are not complete. This covers the op input register, the FIFO, the copy engine, the deferred queue
and the bank write stage, and an op is complete once its bank write is done. An empty lane reports
``low_valid`` = 0 and ``low_byte`` = ``LOW_NONE`` (16'hffff).

``F`` is the least of the four lane reports and of the dispatcher's issue frontier delayed by
``FRONTIER_DELAY`` cycles. The issue frontier is the ``op_low`` of the next op not yet issued, or the
record length once the end token has been expanded. ``FRONTIER_DELAY`` is set in the top to cover the
path from issuing an op to seeing it in its lane's report, so an op in the band is never missed. ``F``
is registered and therefore a little late, which only makes it conservative.

When pass two of a record starts, round control clears ``F`` and the frontier history to zero, and it
holds back the record's first op until the cleared ``F`` has reached every lane. Without this, the
first ops of a record could test their need against a watermark left over from the previous record.
Pass two of a record is complete when ``F`` reaches the record length from its end token.

Deferral, retries and rounds
----------------------------

Each lane has one copy engine, which handles one op at a time. Whenever it is free it takes work in
this order:

1. The head of the deferred queue, if its need is at most ``F``.
2. Otherwise the head of the input FIFO, if it can execute (it has no copy, or its need is at most
   ``F``).
3. Otherwise it moves the FIFO head into the deferred queue, if the queue has room, and pulses
   ``defer_event``.
4. Otherwise it waits.

An op at the FIFO head that can neither execute nor be deferred thus never blocks a retry. The
deferred queue is kept in arrival order and only its head is retried, so deferred ops leave in the
order they came. Literal-only ops never defer. The occupancy of the queue is the register
``defer_count``.

Rounds are counted per chunk, the tokens of one half. Round 1 is the dispatch of the chunk, and each
sweep of retries through the deferred queues that follows is one more round. The depth of copy chains
and the bank conflicts thus set the number of rounds. A chunk is done when ``F`` reaches its end
offset, because ``F`` also covers ops that are still on their way to a lane.

Credit
------

Every ready signal between levels is a credit signal with the same contract. ``ready`` is a registered
level, and the sender registers it again at its own pin. If the receiver's port shows ``ready`` low in
cycle t, the sender delivers at most WINDOW further transfers to the receiver's port after cycle t, and
the receiver must keep room for them.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Link
     - Ready
     - WINDOW
     - Receiver storage
   * - compressed beats, top to decoder
     - ``in_ready``
     - ``IN_CREDIT_WINDOW`` = 8
     - decoder input buffer
   * - tokens, decoder to dispatcher
     - ``token_ready``
     - ``TOKEN_CREDIT_WINDOW`` = 8
     - dispatcher token buffer
   * - granule ops, dispatcher to lane
     - ``op_ready``
     - ``OP_CREDIT_WINDOW`` = 8
     - lane input FIFO, ``OP_FIFO_DEPTH`` = 16

``op_ready`` falls while the lane's input FIFO has no room left for a further window of ops. A stalled
copy engine therefore fills its FIFO and holds the dispatcher, and every op already in the band still
finds a place. Because ops are issued in output order, the dispatcher stops at the first op whose lane
is not ready. The remote-read links and the drain port have no ready signal (section Crossbar).

Freedom from deadlock
---------------------

Pass two always completes. Take the oldest incomplete op X. Once the frontier history has caught up,
``F`` equals ``op_low`` of X. Every source byte of X below its ``op_low`` is then below ``F`` and final,
and the rest are its own literals, so X can execute. It only has to reach the copy engine:

* X is in the copy engine, or in the bank write stage, and completes.
* X is in a deferred queue. Entries enter the queue in order, so X is at its head, and a retry takes
  the copy engine ahead of the FIFO.
* X is in an input FIFO. Its lane's deferred queue must then be empty, since every deferred entry is
  older than every FIFO entry of the same lane. X is at the FIFO head and can execute.
* X is still in the band. The credit contract leaves room for it in the FIFO.

The copy engine holds only ops that can execute, and each of them finishes. A bank request waits only
behind higher-priority requests of the same record, which are finitely many, and a remote read is
always answered (section Crossbar). X completes, ``F`` moves on to the next oldest op, and so on to the record end.

This is the argument for revision A, the frozen design. Revision B adds the dispatcher hold and a
second bank-port order, and section Functional ECO, under Freedom from deadlock in revision B, carries
the argument over to it.

Bank ports
----------

Each bank serves one access a cycle. In revision A, the frozen design, requests are served in this order
of priority, and revision B keeps it while its lane does not hold off the dispatcher (section Functional
ECO):

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Priority
     - Request
     - From
   * - 1
     - drain read
     - the output drain, only while the lane holds no op
   * - 2
     - dispatcher write
     - the write, or read-modify-write, of an op taken from the input FIFO
   * - 3
     - remote read
     - the serve path, for any lane's source reads
   * - 4
     - deferred read-modify-write
     - the write of a retried op

An op whose mask is 8'hff writes its word directly. A partial op (any other mask) costs a
read-modify-write because the SRAMs have no write mask. The word is read, the op's bytes are merged in
and the word is written back with the other bytes unchanged. Two ops to one granule are never in flight
at once, and so two read-modify-writes of one bank word never overlap and no write-back carries a stale
byte. A remote read may share a word with a read-modify-write in flight. Its order against the write is
free, because the bytes that the reader uses lie below ``F`` and the writer only changes bytes at or
above its own ``op_low``, which is at least ``F``.

Remote reads
------------

Every source read goes through the 4x4 crossbar in the top, including reads of a lane's own
granules. The latency is then the same for all reads, and a lane needs no lane number. Without
contention a read takes seven cycles (the requirement is eight):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - request register in the requesting lane (``read_valid``)
   * - 2
     - crossbar register
   * - 3
     - input register of the owning lane (``serve_valid`` taken)
   * - 4
     - bank SRAM read
   * - 5
     - owner's response register (``serve_rvalid``)
   * - 6
     - crossbar register
   * - 7
     - input register of the requesting lane (``read_rvalid0`` or ``read_rvalid1`` taken)

A bank conflict at the owner or a queued serve request adds cycles, one for each cycle the read waits.

Crossbar
--------

An op has two read slots, slot 0 for the lower source granule and slot 1 for the higher, and each slot
has at most one read outstanding. A request from lane r for granule ``G`` on slot s goes to owner
``o = G[1:0]`` with index ``G[11:2]`` and tag ``{r, s}`` (3 bits, ``r`` in [2:1] and ``s`` in [0]).
Each owner has a pending table of eight entries, one for each pair of requester and slot, and it
forwards one pending request a cycle to the owner's serve port in round-robin order. Because each pair
has at most one read outstanding, the table can never overflow and no ready signal is needed. The owner
queues up to eight serve requests and answers one a cycle, in any order, with the tag.

An answer tagged ``{r, s}`` goes to requester r's response port for slot s. Two owners can answer one
requester in the same cycle, but only on different slots, so two answers never meet on one port.

Drain and output
----------------

The drain starts when pass two of the last chunk of a record is complete, that is when ``F`` reaches
the record length. It reads lane-local index k from all four lanes in one cycle and sends them as
output beat k, lane j on ``tdata[64j+63:64j]``, for k = 0 to ceil(length / 32) - 1. Pass two of the
next record waits for the drain, and pass one of the next record carries on during it.

The drain issues a read only while its four-entry beat buffer has room for that beat and for every
read in flight, and a read takes eight cycles from its issue until its beat leaves the buffer. While
``m_axis_tready`` is high the drain therefore sends four beats in every eight cycles (16 bytes a
cycle), and a 32 KiB record of 1,024 beats drains in about 2,050 cycles.

Every record gives exactly one output packet. Every beat but the last has ``tkeep`` all ones. The last
beat carries ``tlast`` and keeps bytes 0 to (length - 1) mod 32, and its bytes beyond the record's end
are driven as zero. A record with no output bytes, or one that ended with an error, gives a single beat
with ``tkeep`` and ``tdata`` all zero and ``tlast`` set. The error code and the record number are held
in ERROR_INFO, and the interrupt is raised if it is enabled (Interface, section Registers).

Errors
======

The decoder checks every header and every code. A record with an error ends with an error end token,
whose offset is the number of bytes produced so far and whose status is the code below.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Code
     - Identifier
     - Raised by
   * - 1
     - ``ERR_BLOCK_TYPE``
     - BTYPE = 3
   * - 2
     - ``ERR_STORED_LENGTH``
     - a stored block whose LEN is not the complement of NLEN
   * - 3
     - ``ERR_CODE_LENGTHS``
     - HLIT above 29 (more than 286 codes), HDIST above 29 (more than 30 codes), a repeat code 16 with
       no previous length, a repeat that runs past the last code length of the header, an over-subscribed
       or incomplete code-length, literal/length or distance code, or a literal/length code without
       symbol 256. A literal/length or distance code that has a single code of length 1 may be
       incomplete, and a distance code with no codes at all is allowed
   * - 4
     - ``ERR_SYMBOL``
     - literal/length symbol 286 or 287, distance symbol 30 or 31, any distance symbol when the
       distance code is empty, or the unused code of a literal/length or distance code that has a
       single code of length 1
   * - 5
     - ``ERR_DISTANCE``
     - a distance beyond the current output offset
   * - 6
     - ``ERR_OVERSIZE``
     - output beyond 32,768 bytes
   * - 7
     - ``ERR_TRUNCATED``
     - the record's ``tlast`` has been taken and the decoder needs bits beyond the record's last valid
       bit

A record that breaks more than one rule gets the code of the first one met in stream order. A header
field, a code with its extra bits and a stored byte are each read whole before they are checked, so a
repeat code whose extra bits lie beyond the record's last valid bit gives ``ERR_TRUNCATED``. Within one
match the distance is checked before the size, and output counts toward 32,768 bytes one byte at a
time. Length code 284 with extra bits 31 is length 258 and no error.

The reference model implements exactly these rules and must agree with zlib on every valid record. After an error, the rest of the record's input is taken and discarded up to its ``tlast``, if
that has not been taken already. The next record is never touched. Decoding also stops after the block
marked BFINAL, and any bytes after it up to ``tlast`` are discarded without an error.

Throughput
==========

Pass one sets the pace. A 32 KiB record of text-like data compressed about 3:1 holds about 9,400
symbols (about 3,600 literals and 2,900 matches of 10 bytes on average, each match being a length and a
distance symbol). At two cycles a symbol that is about 18,800 cycles, and the header adds at most 1,500.

.. list-table::
   :header-rows: 1

   * - Record
     - Symbols
     - Pass one cycles
     - Header cycles (bound)
     - Total cycles
     - Bytes a cycle
   * - 32 KiB
     - 9,400
     - 18,800
     - 1,500
     - 20,300
     - 1.61
   * - 4 KiB
     - 1,175
     - 2,350
     - 1,500
     - 3,850
     - 1.06
   * - 2 KiB
     - 588
     - 1,175
     - 1,500
     - 2,675
     - 0.77

Pass two and the drain of a record overlap pass one of the next. A 32 KiB record gives 2,900 match
tokens and 900 to 3,600 literal tokens. Even at one token a cycle, plus about 2,050 cycles of drain, that
is under 8,600 cycles against the 18,800 of pass one, so pass two stays hidden. For record lengths spread
evenly over 4 to 32 KiB, the mean record of 18 KiB takes about 12,100 cycles, which gives about 1.5
bytes a cycle. The half swaps and the first record, whose pass two and drain nothing overlaps, take a
little of this margin.

The requirement is 1.0 byte a cycle, and 2 KiB records would miss it, so the sustained workload is
records of 4 to 32 KiB of text-like data, compressed about 3:1 by zlib at its default settings. Most
records hold dynamic blocks, and some are stored or fixed. The workload run prints
``FIGURE bytes_per_kcycle N``, the output bytes per 1,000 core cycles from the first input beat taken
to the last output beat sent, with the input always valid and the output always ready. N must be at
least 1,000.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.111 ns (900 MHz)
     - core, every partition
   * - ``axil_clk``
     - 2.222 ns (450 MHz)
     - AXI4-Lite slave, in the top only
   * - both, in ``shift``
     - 10.0 ns (100 MHz)
     - scan shift

``axil_clk`` is ``clk`` divided by two in the controller's clock generator, and its rising edges fall on
alternate rising edges of ``clk``. The two clocks are timed together as synchronous clocks, so a path
between them has one ``clk`` period and needs no synchronizer. The AXI4-Lite ports are constrained to
``axil_clk`` at the boundary. The registers live in the ``clk`` domain, and the slave passes each access
to them through a four-phase request and acknowledge that is timed as a synchronous crossing. Clock
uncertainty is 30 ps for setup and 8 ps for hold, and setup is met at the slow corner (SS, 0.63 V,
100 C) and hold at the slow and fast corners, with OCV.

There are two modes. In ``func`` both clocks run at speed and ``scan_en`` is 0. In ``shift``
``scan_en`` is 1 and both clocks run at 100 MHz. Every flop is on a scan chain, and every clock gate
takes ``scan_en`` on its test enable. The ``shift`` constraints do not hold ``scan_en`` constant, so
it is timed as data at 100 MHz to the SE pin of every scan flop and the test enable of every clock
gate, against 2.0 ns outside the engine's pin and 5.0 ns outside a partition's pin. The capture paths
are timed at 100 MHz in the same mode.

Resets
======

``rst_n`` resets the core and ``axil_rst_n`` the AXI4-Lite slave. Both are active low and may be
asserted asynchronously. Each passes through a ``dcmp_sync`` of two plain flops, on its falling edge as
well as its rising one, so a reset acts on one clock edge for a whole domain and never corrupts a
register that a live domain is reading. Every other flop has a synchronous active-low reset from that
synchronized signal, or is a data register qualified by a valid bit that is reset. The top registers
the synchronized core reset once more before it drives the partitions' ``rst_n`` ports, and each
partition registers it again at its pin. ``dcmp_clock_gate`` opens the gate while its reset is asserted,
so flops behind a closed gate are reset too.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Reset
     - Clears
     - Keeps running
   * - ``rst_n`` alone
     - the record in flight, the decoder and both token halves, dispatcher, round control, lanes,
       crossbar, drain, every register to its reset value (CTRL.ENABLE to 0), ``irq``, the ``clk`` side of the AXI4-Lite
       handshake
     - the ``axil_clk`` side of the slave, which answers an access cut by the reset with SLVERR
   * - ``axil_rst_n`` alone
     - the ``axil_clk`` side of the slave (no response pending, no ready asserted)
     - the registers, the engine, both streams and ``irq``
   * - both
     - everything
     - nothing

The outcomes at the ports are specified in the Interface, section Requests that meet.

A reset must be held until every flop of its domain has been reset and every handshake it has to clear
has returned to idle. We count the cycles of the reset's own clock from the first edge that samples it
low:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - ``rst_n`` (``clk`` cycles)
     - ``axil_rst_n`` (``axil_clk`` cycles)
   * - synchronizer (two flops)
     - 2
     - 2
   * - distribution registers (top, then partition pin)
     - 2
     - 2
   * - clock-gate latch
     - 1
     - 1
   * - return of the AXI4-Lite handshake to idle
     - 4 (two ``axil_clk`` cycles)
     - 2
   * - total
     - 9
     - 7
   * - specified minimum length
     - 16
     - 16

The minimum of 16 cycles leaves a margin of 7 cycles on ``rst_n`` and 9 on ``axil_rst_n``, so a
further register in the reset distribution, added at timing closure, does not change the
specification.

The outputs do not drop at once. ``s_axis_tready``, ``m_axis_tvalid`` and ``irq`` fall within 4
``clk`` cycles after ``rst_n`` falls (synchronizer, distribution register and output flop). This is safe
because ``rst_n`` is also the ARESETn of both streams. The DMA channel and the output buffer are in
reset in those cycles and take no transfer, and since the reset lasts at least 16 cycles, the outputs
are low for at least the last 12 cycles of the partners' reset and when it ends. The same holds for the
AXI4-Lite ready and valid outputs, which fall within 4 ``axil_clk`` cycles after ``axil_rst_n`` falls,
because the AXI4-Lite master is reset with ``axil_rst_n``.

After ``rst_n`` rises the top leaves reset two cycles before the partitions. Nothing reaches a partition
in those cycles, because no record can start before CTRL.ENABLE has been written.

Floorplan
=========

The die is a rectangle of 348.6 by 234 um (1.49:1, 81,578 um2), laid out from west to east in the order
of the data flow. Coordinates are in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 18 10 26 46

   * - Region
     - Level
     - x, y (um)
     - Contents
   * - west strip
     - top
     - 0 to 6, 0 to 204
     - the decoder's input bus from the input port, and buffers
   * - decoder
     - decoder
     - 6 to 67.8, 0 to 204
     - table SRAMs beside the bit aligner in the middle, token SRAMs in a column on the east side, token
       port facing the band
   * - north-west region
     - top
     - 0 to 77.8, 204 to 234
     - every west pin, input port, AXI4-Lite slave, registers, interrupt, reset synchronizers
   * - lanes 2 and 3
     - lane
     - 77.8 to 203.1 and 213.1 to 338.4, 0 to 96
     - orientations R0 (lane 2) and MY (lane 3)
   * - band
     - top
     - 67.8 to 348.6, 96 to 138
     - dispatcher at the west end, round control and crossbar hub between the lane columns, drain and
       output port registers at the east end
   * - lanes 0 and 1
     - lane
     - 77.8 to 203.1 and 213.1 to 338.4, 138 to 234
     - orientations MX (lane 0) and R180 (lane 1)
   * - east strip
     - top
     - 338.4 to 348.6, beside the lanes
     - buffers for the output pins
   * - keep-out
     - top
     - 262 to 282, 102 to 132
     - voltage and process monitor, no cells and no routing on M1 to M4

Outlines and utilization
------------------------

The outlines follow from the estimated cell counts, about 0.14 um2 a cell, and the macro areas (a 256x64
macro is 16.72 by 42.0 um, 702 um2, and a 128x64 macro 361 um2).

.. list-table::
   :header-rows: 1

   * - Partition
     - Outline (um)
     - Area (um2)
     - Cells (um2)
     - SRAM (um2)
     - Utilization
   * - lane
     - 120 x 90
     - 10,800
     - 2,800 (20,000 cells)
     - 2,809 (4 x 256x64)
     - 52%
   * - decoder
     - 60 x 195
     - 11,700
     - 2,800 (20,000 cells)
     - 3,531 (4 x 256x64, 2 x 128x64)
     - 54%

These outlines rest on the planned counts. They are derived again from the synthesized areas at the
same starting utilizations, with the channels held at 10 um. The heights come from the plan in y, and
the width of each partition then follows from its area. The synthesis of the frozen RTL (Runs, record 1
for the lane, record 10 for the decoder) gives:

.. list-table::
   :header-rows: 1

   * - Partition
     - Synthesized cells
     - Cells (um2)
     - Outline (um)
     - Utilization
   * - lane (``DEFER_DEPTH`` 12)
     - 24,255
     - 3,296
     - 125.28 x 96
     - 51.9%
   * - decoder
     - 23,802
     - 3,107
     - 61.776 x 204
     - 53.9%

The plan in y is held to the 6 um strap pitch (Power grid and IR drop). A lane at 52% is 16 pitches
(96 um) tall, and the band between the lane rows is 7 pitches (42 um), so the upper lanes also start on
a pitch and the die is 234 um tall. The decoder runs from the south edge up to the north-west region,
which keeps 30 um for the west pins and the logic behind them, so it is 204 um (34 pitches) tall. West
to east, the 6 um west strip, the decoder, two lane columns with 10 um channels and the 10 um east strip
give 348.6 um, so the die is 1.49:1 with an area of 81,578 um2, inside the 83,100 um2 of the outline at
RTL freeze.

With a 15 um pitch a lane of 52% is six or seven pitches tall, which gives 1.64:1 or 1.26:1 with a band
of three pitches. A pitch of 13.5 to 14 um would reach 1.5:1, but it does not divide the 30 um spacing of
the supply sources, so the M9 straps would miss them. The 6 um pitch divides 30 um and lets the band be
any whole number of pitches.

In a lane the four banks stand along the edge away from the band as two facing pairs, with their pins
towards a bank channel of 18 um that holds the bank ports and the merge logic. The 54 um towards the
band hold the deferred queue and the copy engine, and the 21 um between the pairs hold the crossbar
logic. Every lane port is on the band edge, and the crossbar group sits at the end nearest the hub. The
four orientations (R0, MY, MX, R180) then put every lane's crossbar pins next to the hub. Each bank
channel is filled to the lane's 52%, which leaves room beside each bank port for the cells that the
functional ECO adds there.

In the decoder the four token SRAMs stand in a column on the east edge, two below and two above the
token port, and the two table SRAMs stand one above the other at mid height, with the bit aligner to
their west. SRAMs that stand one above the other keep a 2 um gap. Stacked directly, the upper SRAM's
``rd_out[0]`` pin, 48 nm above its lower edge, ended next to the lower SRAM's obstruction and broke M4
spacing (three markers in runs 12, 18 and 25).

Channels, band and keep-out
---------------------------

The plain channels between partitions (decoder to lanes, lane 0 to lane 1, lane 2 to lane 3) are
10 um wide, within the specification's limit of 12 um that holds the engine tile pitch. The band is not
a plain channel. It holds the top's logic and carries the op, crossbar and drain buses, about 500 wires
across at its busiest, and a bus that runs more than about 100 um along it gets a pipeline register.
The keep-out lies east of centre, between the hub and the drain, so the drain bus and the crossbar pass
around it. It starts 4.6 um east of the crossbar pins of lanes 1 and 3 (x 214.2 to 257.4 um), so those
pins leave the lanes into the open band. The east-west buses use M2 and M4 in the 6 um above and below
the keep-out and M6 over it.

Every functional port of the top is registered in the top next to its pins, and every partition port
is registered inside its partition, so each crossing between levels runs from register to register. The
compressed stream, AXI4-Lite, the interrupt, clocks, resets and scan are on the west edge, and the
decompressed stream is on the east edge (Integration notes, section Pins). The west pins all stand
beside the north-west region, from y 205 to 233 um, because the decoder's abstract blocks M1 to M6 over
its whole outline and no top wire can cross it. With the compressed stream's pins beside the decoder,
the input port's 1,705 cells filled the 6 um strip, and their nets to the band, their scan links and
their clock clusters overflowed global routing over the decoder (6,464 overflows). In the north-west
region the input port sits next to the registers and reaches the band down the 10 um channel, and only the 75 wires of the decoder's
input bus run down the strip.

Macros are placed on the manufacturing grid with their pins facing the logic they serve. The floorplan,
the pins and the macros are placed by scripts that find their objects by query.

Power grid and IR drop
----------------------

Static IR drop is divided into 1.0% inside each partition and 2.0% in the top, which add up to the 3%
per rail of the requirements. At the typical corner's 0.7 V these are 7 mV and 14 mV. Each 256x64 macro
is counted at 2.5 mW and each 128x64 macro at 1.5 mW, which gives 10 mW of macros in a lane and 13 mW in
the decoder. The top's IR run loads each partition's supply pins with that partition's full measured
power, cells and macros, from its own power run.

Each partition has M1 and M2 rails, vertical M5 straps across the whole partition, and horizontal M6
straps that are its supply pins. The M5 straps cross every rail, the SRAMs' M4 supply stripes and the M6
straps, so every cell row reaches a supply pin. The M6 straps are 0.288 um wide and lie symmetrically
about the partition's horizontal centre line at a pitch of 6 um: VSS at multiples of 6 um and VDD half
way between, never on an edge. Every orientation then puts the straps in the same places, because each
partition is a whole number of pitches tall and stands at a multiple of 6 um in y. The M5 straps are
every 5.4 um in the lane and every 2.7 um in the decoder, where each SRAM's M4 supply stripes then meet
six straps of each net instead of three.

The top has its own rails and M5 straps (every 2.7 um) in its regions, uses M7 only in via stacks, and
has an M8 and M9 mesh over the whole die at the same 6 um pitch and offsets: 0.8 um straps, VSS at
multiples of 6 um and VDD half way between, in both directions. An M8 strap lies directly over every
partition M6 pin, and a via stack joins the pin to M9 wherever an M9 strap of its net crosses it, every
6 um along the pin. The stacks have at most four cuts (0.114 um pitch) across their M6 and M7 pads.
The power stage leaves a gap of 1.4 to 4.0 um in each M8 strap at every partition's halo; the final
stage joins each such gap with an M8 box of the strap's width (382 boxes). Without them the west strip's
M8 pieces met no M9 strap, the strip was fed along its M5 straps from its north end, and sign-off read
2.075% of VSS drop there (run 65, record 30).

The grid is sized from the currents of the power runs at the typical corner (runs 24 and 25):

.. list-table::
   :header-rows: 1

   * - Partition
     - Power
     - Current
     - VDD pins
     - VSS pins
     - Current a pin
   * - lane
     - 22.1 mW
     - 31.6 mA
     - 16
     - 15
     - 2.0 mA (VDD), 2.1 mA (VSS)
   * - decoder
     - 34.3 mW
     - 48.9 mA
     - 34
     - 33
     - 1.4 mA (VDD), 1.5 mA (VSS)

The top's IR run feeds a partition's current into the middle of each of its M6 pins. A 0.288 um M6 pin
is about 1.3 ohm per um. The middle of a pin lies between two stacks 6 um apart, at worst 3 um from
each, and the two halves carry the current in parallel, so a lane pin drops at most about
2.0 mA x 3 um x 1.3 ohm/um / 2 = 3.9 mV before the stacks. That leaves about 10 mV of
the top's 14 mV for the stacks and the mesh. With the 15 um pitch of runs 20 and 26 a lane had six VDD
pins of 5.3 mA each, fed 6 to 9 um from a stack, and the drop on the pin alone was about 25 mV. More cuts
or wider pins could not close that, and a finer pitch both divides the current and brings the stacks
closer.

The mesh is fed from supply sources that stand for where the chip's grid meets the engine (Integration
notes, section Power): one a rail every 30 um in both directions, each on a crossing of that rail's M8
and M9 straps, VDD at 15 + 30k um and VSS at 12 + 30k um in both directions, 96 of each on the die,
so no partition pin is more than 15 um from a source row of its net in y. Since
every partition pin is fed from directly above, the drop inside a partition and the drop in the top add
as planned.

Cells, layers and clock tree
----------------------------

SLVT cells make up at most 28% of the cells at each level. The partitions route on M1 to M6 and the
top on M1 to M7, and M8 and M9 carry only power.

The clock enters on the west edge. Each partition builds its own tree of LVT buffers, in clusters of at
most 24 sinks within 50 um. The tree builder would put the SRAM clock pins on a macro tree of their own,
well ahead of the flops, so their pins are held off the tree while it is built. Each SRAM then gets a
BUFx8 of its own beside its clock pin, fed from the net that feeds the nearest register leaf. Hung on the
leaf itself, an SRAM's clock pin came out 70 ps after the flops in the lane, and the SRAM's 50 ps of hold
at its inputs then needed about twice the hold buffers. The RTL's clock gates are ICGx1 cells, and the
branches behind them came out with very different delays, so the tree stage resizes them to ICGx4.
Leaves that the builder leaves wider than its 50 um cluster diameter are cut in two along their longer
side at every level, and the far half gets a buffer of the same size at its centre.

The top's tree drives the band and the north-west region. The five partition clock pins are held off
it, and each gets a BUFx12f of its own beside the pin, fed by a chain of BUFx12f buffers at most 45 um
apart along the free corridors: the decoder's down the west strip, and the lanes' along the north-west
region, down the channel west of the lanes and along the band's centre to the hub, where it splits into
equal west and east halves. Every partition blocks M1 to M6, and with plain nets from the port the
router's detours made the delay to a partition differ by up to 137 ps between the placement estimate
and global routing.

The register tree's root sits at the die's centre, and the input port stands in the north-west region
beside the ``clk`` pin. A tree net that reaches loads in the west strip or in the north-west region from
outside hands them to an entrance buffer, at the strip's north end or among the loads in the region, fed
from the point of the tree (the builder's delay buffers included) that brings the flops behind it
nearest the top's mean on a global route; flops that come early even from the buffer's own net get delay
buffers ahead of them (in run 62 the strip's pass left one of the input port's clock gates on the
builder's delay chain in the channel; record 29). Fed as the builder left them, the input port's
registers were clocked about 100 ps after the register that the port delays count from, and each input
took up to 18 hold buffers (run 60). An entrance fed over more than 150 um gets a repeater at the
channel's north end, in every trial of the feed search, so that the search and the balances after it
time the feed as it is built. The global-route stage moves out of the strip every cell whose nets have
no other pin there, since the strip's north end is the only way into it.

A partition's clock latency is its pin arrival plus the mean clock arrival at its port registers on its
routed database at the slow corner, which the partition's view stage writes beside its timing view.
The partitions are balanced against the latest of them, each with its own offset between the placement
estimate and a global route. An early partition gets delay buffers ahead of its partition buffer, each
sized to land nearest the latest, and the partition buffer's own size then trims what is left, so they
land within a few ps. Delay buffers at the port then balance the top's flops against the partitions'
mean to within 8 ps, and ``axil_clk`` against ``clk`` in the same way, again with the offset that a
global route measures. Run 26 balanced the partitions against each other only on the placement
estimate, and flat timing found the decoder 37 ps after the lanes.

Sign-off's clock check holds the registers on the engine's port paths within 5% of the period (55.6
ps) of their mean clock arrival at every corner, a bar that the balances above do not serve, since they
move the top's flops as a whole and each entrance's flops as a whole. The tree stage takes as port
registers every register that a data input port reaches, or that reaches a data output port, through
any logic, the clock, reset and scan ports aside. The tree stage's last balance therefore groups the port registers by the cell that drives their
clock pins and reads them on a global route: a leaf whose port registers lie more than 20 ps from the
port registers' mean is moved as a whole, an early one by a delay buffer ahead of its driver, sized on
the placement estimate to land nearest the mean, and a late one by feeding its driver from the ancestor of
its clock net that brings it nearest, found by a halving search on global routes as the entrances' feeds
are (a feed over 150 um gets a repeater in the west strip and the north-west region and is not tried
elsewhere). Up to six passes run, each on a fresh global route; in run 67 the port registers came within
35.0 ps of their mean on the global route and 37.4 ps at SS in sign-off's clock check (Runs, record 32).
The chains stage stitches the scan chains after the tree stage, so the first and last registers of the
top's own chains, which the functional mode times from ``scan_in`` and to ``scan_out``, are not in the
balance, nor is the core reset synchronizer's first stage (Runs, record 33).

The global router can stop with GRT-0228 or GRT-0229 on an edge usage that has wrapped below zero. Why
the count wraps is not known: the stop has not repeated on a second run of the stage on the same
placement, and the router's source is not on the build machine. Every global route of the tree stage
that stops on it is routed once more; a trial of either feed search whose second route stops too is
dropped, and the search keeps the best feed tried before it; a second stop of any other global route ends the stage (Runs,
record 33).

Each input pin of a partition's timing view carries the slew limit of the cells behind it, 320 ps, the
smallest ``default_max_transition`` of the cell libraries of its corner. The view's writer gives its pins
no limit, so neither the top's repair nor sign-off held the wires into a partition to any slew: after
run 50's route, a lane's scan input read 1,194 ps and a functional input 426 ps on its extraction.

Scan chains
-----------

Full scan uses ASAP7's SDFH flops, so the chains invert. The engine has 24 scan ports. Every level has four
chains of its own, the top's four and four in each of the five partitions, and a partition's chains run
from the engine's scan pins straight to its pins (Integration notes, section Scan). Each level shares
its flops (section Cell counts) evenly over its four chains, so its longest chain holds a quarter of
them, rounded up.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops a chain
   * - lane
     - 1,294
   * - decoder
     - 1,110
   * - top
     - 1,391

The chains are stitched after the tree, by location and one clock leaf at a time. Flops on one leaf
share their whole clock path, so a link between them needs no hold buffer. In the lane, ordering by
location alone needed 4,444 hold buffers and ordering by leaf 837. A leaf that crosses the end of a
chain's share is split between that chain and the next, so the chains of a level are balanced to
within one flop.

Timing ECO
----------

Every level goes through an ECO stage between detailed routing and the final views. It extracts the
routed database and measures it at both corners. Where setup or hold misses its target, a pin misses its
slew limit, a clock leaf is wider than 50 um, or (at the top) a clock wire is too long, the stage mends
the database in sessions of its own. Each reads the parasitics of the session before and never
extracts before it routes, because extraction changes the wires in memory and a detailed route after
it no longer kept the existing wiring. A mend's repairs see an estimate of the new nets and not their
wires, so a round that still misses a target is followed by another on its own
extraction, three rounds at most. The constraints are read after the parasitics, since the port
delays count from the register nearest the mean clock arrival and that register is picked when the
constraints are read.

Inside a mend the nets that the mend does not touch keep their extracted parasitics, and the nets that
it makes or changes are estimated on Steiner trees. Without a parasitics source the resizer could
only resize a driver, never buffer its net, and it gave a new clock net no wire, so a flop behind a new
clock repeater read better hold than it had on the wires. After the resizer's slew repair, every combinational driver whose pin
comes within 10% of the slew limit on its extracted net is sized up within its own cell family until it
is back under 90% of the limit.

.. list-table::
   :header-rows: 1

   * - Target
     - Partitions
     - Top
   * - setup slack
     - 0 ps
     - 0 ps
   * - hold slack
     - 6 ps, repaired to 9 ps
     - 0 ps, repaired to 3 ps
   * - clock wire to a flop or clock gate
     - not checked
     - 80 um
   * - clock wire from a tree buffer to a lone buffer
     - not checked
     - 150 um
   * - hold margin of the global-route stage
     - 15 ps
     - 15 ps

The partitions keep 6 ps of hold because flat timing reads hold inside a block 4 to 6 ps worse than
the block alone, and sign-off read the decoder's worst hold path 5.7 ps worse than the flow's own
extraction (run 30). The partitions' trees are left as they are, since the top is balanced against
their views. At the top a long clock wire gets a BUFx12f at its midpoint. A midpoint that falls on a
partition is legalized into the band, far from it, so the repeaters are legalized before any timing
repair, and a wire that is still too long then gets another repeater in the same round.

Only new and resized cells are free while the legalizer runs. Every net with a new, resized or moved
pin is routed again, and so is every signal net of a cell within one row and 2 um of a changed one,
since a new neighbour can take away a pin's access. The router then reruns its passes over the whole
block. It keeps the other wires, but a round takes about as long as the first detailed route (64 of
the 69 minutes of the top's round in run 41, 44 minutes for the decoder's in run 43). If it still stops
on a pin without an access point (DRT-1231), that pin's net is routed again as well and the session is
repeated, at most three times.

Where hold is the only miss, a session of its own first tries threshold-voltage swaps in place, which
need no route. A cell on the worst hold path is given the master of its own size at the next slower
threshold (SLVT to LVT, LVT to RVT). The masters of one size share their footprint and pins, so no
cell moves and no wire changes, and the extraction stays valid. The path's data cells are tried from
the endpoint back and then its launching flop, until hold is back at the target plus the mend's
margin. A swap is undone if setup falls under its target, the worst hold gets worse, a slew limit
breaks or its own endpoint gains nothing. If hold then meets its target the stage is done, and
otherwise a mend round starts from the routed database. The scan links and the input port's buffer
entries that miss are mostly a flop's output straight into the next flop, or through RVT hold
buffers, so the launching flop is usually the cell that is swapped. On run 45's decoder, 8 flop swaps
took hold from 4.6 to 9.0 ps with setup unchanged at +25.1 ps, and on run 49's top 14 swaps took it
from -0.14 to +3.3 ps, each in under five minutes for the whole stage (record 25).

The partitions' views give each input pin the 10 fF that the partitions' SDCs put on every port, so
the ECO stage and sign-off time a weak driver into a partition as slower than it is and read its hold
better than flat timing does. On run 65's top the input port's ``INVx1`` into ``u_decoder/in_data[10]``
took 64.7 ps with the views and 17.8 ps in flat timing, which read -1.9 ps of hold at SS where sign-off
read +53.8 ps. The top's final stage therefore swaps the four input-port registers that launch the
decoder's four worst data inputs in flat timing (``in_data[6]``, ``[9]``, ``[10]`` and ``[14]``) from
LVT to RVT, the same footprint, which took those endpoints to +19.1 ps or more at SS and +10.0 ps or
more at FF (run 66, record 31).

A mend round is therefore the costliest way to meet these targets, and the stages before the route
take the same measures where they can (record 24). The clock-leaf width and the tree stage's check for
a leaf buffer far from its flops count no dummy load of the tree builder, which it puts beside the
leaf buffer, and a leaf buffer moved back to its flops takes its dummy loads along. The repair and
global-route stages read the constraints again once they have parasitics, without the driving cells
and loads of the first reading. At the top the repair stage puts repeaters on the long clock wires by
the table above, before its hold repair and again after its design repair.

The global-route stage repairs hold to a margin above the ECO stage's target, because hold reads worse
on the extraction than on the global-route estimate. Over the 4,000 worst hold endpoints of each
partition in runs 44 and 45, the loss was 0.4 to 0.6 ps on average and 3.5 ps at the 99th percentile,
but endpoints under 20 ps on the estimate lost up to 7.9 ps in the lane and 10.6 ps in the decoder.
The partitions' 6 ps target plus about 9 ps gives their 15 ps. At the top, the scan links into the
drain buffer's first entry lost up to 14.9 ps in run 46. After the launching and capturing clock paths
part, the launching clock came 15 ps earlier on the extraction than on the estimate and the capturing
clock, behind the repeaters, only 2 ps, since the estimate read the launching side's long clock nets at
up to 1.9 times their extracted capacitance. The top therefore repairs hold at global route as well,
in two rounds as the partitions do. The second round also repairs the slews that the first round's
incremental route leaves behind (an INVx1 read 284 ps after that route and 321.8 ps on the wires in
run 46, against the 320 ps limit).

The top's margin there is 15 ps, the repair stage's own. At 16 ps, 478 of the 858 endpoints that the
global-route estimate of run 50's repair database put under the margin lay between 15 and 16 ps, most
where the repair stage had left them; at 15 ps 380 are under it. The input port's first entry loses
most between the estimate and the extraction (19.6 ps in run 49, over 21 ps in run 53): its clock gate
hangs 100.8 um from its feed chain, behind the repair stage's clock repeaters, and the estimate reads
such long clock wires slow. Run 55, with 15 ps, routed to -6.8 ps there, and the ECO stage's swaps
closed it without a mend. Run 58, with 16 ps and 12 ps more hold uncertainty on the 437 registers
behind a clock repeater, put 1,865 more hold buffers in, routed to -11.3 ps and setup +6.9 ps, and
went to a mend round (record 27), so the extra margin was not kept; the cause lies in that entry's
clock tree.

The stage is also where the top spent its time. Replayed alone, run 50's global-route stage took 77
minutes, 66 of them in hold repair. On the global routes the resizer routes again after every buffer,
and each update walks the whole routing grid, so a buffer cost 1 to 5 s. The second round took 46
minutes for 357 buffers: the legalizer's padding stays set after the first round's legalization, the
resizer's own legalization honours it, and it legalized the whole design after every 24 buffers (15
times), against every 230 in the first round. At the top, the hold repair therefore times the global
routes' parasitics written out and annotated, and estimates only the nets that it makes or changes, on
Steiner trees, until the round's end routes them; the design and setup repairs stay on the global
routes, since the annotation reads the top's long paths 1 to 3% faster and leaves the port nets without
wires. The second round repairs without the padding. Drivers over 80% of the slew limit are sized up
after each round's design repair, since the resizer's slew margin leaves them (on run 50's global
routes with a 25% margin, 24 drivers over 256 ps and two NAND2x1 at 313 ps), and run 50's four slews
over 320 ps after the route came from drivers that a global route read at 280 to 299 ps. The
partitions' stage takes about 3 minutes and is left as run 50 ran it, so that their layouts repeat.

Protocol models
===============

The ordering and replay rules of pass two (watermark, deferral, read-modify-write and crossbar) are
model-checked in Murphi. ``dcmp_messages`` models the messages between the dispatcher, the lanes and the
crossbar, and a message that a state does not expect is an error. ``dcmp_lane_pipeline`` follows a
lane's bank pipeline cycle by cycle, with its tables and with only the stalls and bypasses given in this
specification. Both check ownership, data, order and freedom from deadlock, and ``make model`` runs them
outside CI.

The message model has two lanes, two records of 16 bytes in granules of 4 bytes, and a deferred queue of
two. It leaves out bank-port priority (every order of bank accesses is explored), the credit window,
token expansion, errors and resets. It passes with 200,283 states. The lane model has two banks, three
granules of two bytes, an op FIFO of four with a credit window of one, the decode register, a deferred
queue of two and two outstanding serve requests, and passes with 2,583,514 states. It carries no byte
values or serve tags, only whether each byte has been written. Each model has planted faults (15 in all:
F not cleared at a record start, the first op not held, retry behind the FIFO head, no read-modify-write
interlock, one shared response port, a short frontier history, a late ready, ``op_ready`` ignoring the
decode register and others), and ``make model`` requires every one of them to be caught.

Revision B is checked by the same two models with their constant ``ECO`` set to 1. The lane model then
has a deferred queue of 4, which holds off ``op_ready`` from a count of 3 and releases it at 2, three
quarters and one half as at the real depth. Its other sizes are revision A's, which is the smallest
size at which a full queue meets a held op and a waiting serve request. Its environment rebuilds the
hold from the ``defer_count`` pin, checks ``op_ready`` against it, and fails a serve request that waits
more than two cycles for its bank during a hold. It passes with 2,910,718 states. The message model
keeps its queue of 2, so there the hold starts at a full queue and ends at 1, and it adds a record in
which one lane defers two copies while the other lane reads its banks and the dispatcher holds a third
op for it. It passes with 368,372 states. Nine planted faults of revision B must be caught as well: a
hold that is never released, one entered a count early, one released a count late, ``op_ready`` a
cycle behind the hold, a serve request behind dispatcher writes or masked during the hold, deferred
writes not first, and, in the message model, a hold that is never released and one that stops the
lane's retries. At the lane model's size every op that can defer fits in the queue, so in revision B
a full queue never has a copy waiting behind it. That case is the same in both revisions and is
checked by revision A's run.

The models fixed these details. ``op_ready`` is high while the input register, the decode register and
the FIFO together hold at most ``OP_FIFO_DEPTH - OP_CREDIT_WINDOW - 3`` ops, and one more overflows the
FIFO. The cleared F must reach a lane's ``frontier`` pin no later than 2 cycles after the record's first
op is at ``op_valid``. The serve queue must hold every outstanding {requester, slot}. The next record's
first op must not reach a lane before the drain's last read of it.

Functional ECO
==============

The functional ECO is revision B of the lane's bank-port arbiter. Revision A is the frozen design, and
both revisions are delivered, because revision B waits for a storage customer's firmware
qualification. Revision B changes only the lane. A lane whose deferred queue is filling up is given
the means to empty it: its deferred read-modify-writes go first at its bank ports, and the dispatcher
is held off through ``op_ready`` until the queue has fallen back. Every record gives the same bytes in
both revisions, and only the timing changes.

Hold
----

Revision B adds one register to the lane, ``defer_hold``. It is set when the queue occupancy
``defer_count``, itself a register, reaches three quarters of ``DEFER_DEPTH``, and cleared when the
occupancy has fallen to one half. At the depth of 12 in ``dcmp_pkg`` these are 9 and 6 entries.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Threshold
     - Rule
     - At ``DEFER_DEPTH`` = 12
   * - ``DEFER_HOLD_ENTER``
     - (3 x ``DEFER_DEPTH`` + 3) / 4, rounded down, so never below three quarters
     - 9
   * - ``DEFER_HOLD_LEAVE``
     - ``DEFER_DEPTH`` / 2
     - 6

At each clock edge the register takes

``defer_hold <= defer_count >= DEFER_HOLD_ENTER || (defer_hold && defer_count > DEFER_HOLD_LEAVE)``

and ``op_ready`` takes revision A's rule (section Credit) gated by the same next value, so both change
at the same edge. The hold thus starts in the cycle after the first cycle in which ``defer_count`` shows
9, and it ends in the cycle after the first cycle in which it shows 6. The queue never takes a push and
a pop in one cycle, because a retry and a deferral both need the free copy engine and exclude each
other. ``defer_count`` therefore moves by at most one a cycle and passes through both thresholds
exactly. The gap of three entries keeps the hold from toggling with every push and pop, which would
let an op in every other cycle and keep the queue near full.

Only ``op_ready`` is held. The copy engine keeps its order of section Deferral, retries and rounds
throughout. It still executes FIFO ops that can execute, which are written by the dispatcher-write
path, and it still defers those that cannot while the queue has room, so ``defer_count`` can go on to
12 during a hold. Up to ``OP_CREDIT_WINDOW`` ops that the dispatcher had already sent still reach the
FIFO after ``op_ready`` falls, and revision A's rule keeps room for them. Because the dispatcher issues
in output order, a hold in one lane stops the issue to every lane at the first op for the held lane.

Bank ports in revision B
------------------------

While ``defer_hold`` is low the four bank ports of the lane use revision A's order (section Bank
ports). While it is high they use a second order.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Priority
     - ``defer_hold`` low (as revision A)
     - ``defer_hold`` high
   * - 1
     - drain read
     - drain read
   * - 2
     - dispatcher write
     - deferred read-modify-write
   * - 3
     - remote read
     - remote read
   * - 4
     - deferred read-modify-write
     - dispatcher write

The drain reads only an idle lane, whose queue is empty and whose hold is off, so in practice the
drain never meets a held lane. Remote reads stay ahead of dispatcher writes in the hold because they
are the source reads of the other lanes' copies. A held lane's deferred ops wait for ``F``, and ``F``
rises only as the oldest ops complete, which may sit in other lanes and read this lane's banks.

The arbiter selects its order from the ``defer_hold`` flop and not from the comparison, so the ECO
adds a select from a register to the arbiter's paths at the macro pins. The read-modify-write
interlock between the two writers is the same in both revisions.

Freedom from deadlock in revision B
-----------------------------------

We take again the oldest incomplete op X of section Freedom from deadlock. Revision B adds the hold,
which keeps ops out of a lane, and the second order, in which dispatcher writes come last and remote
reads wait behind deferred copies.

**Held writes.** The hold acts on ``op_ready`` alone, so it delays only ops that the dispatcher has not
yet issued. X is such an op only when every deferred queue is empty. If X has not been issued, every
older op is complete, and no younger op has been issued because issue is in output order, so no lane
holds a deferred entry. ``defer_hold`` is then low, or falls within one cycle, ``op_ready`` rises and X
is issued. Inside a held
lane X cannot be in the FIFO either. ``defer_hold`` is high only when ``defer_count`` was above 6 in
the cycle before, so the queue still holds at least 6 entries, and each of them is older than every
FIFO entry. X is therefore at the deferred head, in the copy engine or in a writer, and the copy engine
takes the deferred head first in both revisions.

**Dispatcher writes last.** A held lane's dispatcher write waits behind deferred writes and remote
reads. Both are finite in a record. An op is deferred at most once and reads its one or two source
granules once, and only ops whose need is at most ``F``, which is at most ``op_low`` of X, can start.
A dispatcher write that is X therefore waits behind finitely many requests, as in revision A.

**Remote reads behind deferred copies.** A remote read from another lane can wait at a bank of a held
lane while deferred copies go first. It loses the bank only to the writer of retried ops, which holds
one op and, at the first priority, needs the bank for at most two cycles in a row (the read and the
write-back of a read-modify-write). That writer is then idle for at least one cycle before it can take
the next op. The read at the head of the serve queue is therefore granted within three cycles, and
with at most seven requests ahead of it a read waits at most 2 + 3 x 7 = 23 cycles in the serve path
while its owner stays held.

No wait closes a cycle between lanes. A bank request waits only for other requests at the same bank of
the same lane, and once granted an access finishes without waiting for anything. A copy engine waits
only for read answers, and these need only their bank. Since X always completes, every deferred entry
is retried in time, ``defer_count`` falls to 6 and the hold ends, so no hold lasts for ever.

Preparation and limits
----------------------

The change rewrites the arbiter and the SRAM enables at the macro pins, on the lane's worst paths, and
it is made on the frozen layout. The lane is therefore prepared from the start:

* The queue occupancy ``defer_count`` is a register.
* Each bank channel is filled only to the lane's 52%, which leaves free sites beside each bank port
  for the new cells. No spare cells are placed.
* The arbiter's paths keep setup margin after routing.

Revision B adds the ``defer_hold`` flop, two comparisons on the 4-bit ``defer_count``, a gate at the
input of the ``op_ready`` flop and the second order in each of the four arbiters. At most 250 lane
cells may be added or moved, and new flops join existing clock leaves and scan chains. Outlines, pins,
macro placement, power grid, clock tree, the decoder and the top stay frozen.

The change is applied by a scripted stage on revision A's routed lane (``make eco-lane``). The
script connects the patch's cells and nets and sizes the new cells on the placement estimate, with
the cells of A held. It then legalizes the new cells, with every cell of A left where it was, and
times the edit again. Paths still under the margin are repaired again, and the cells of A on those
paths may then be resized where they stand. Only the nets that the edit touched are routed again,
with their neighbours' as in the Timing ECO section, and the nets of the pins in ``eco/access_pins.txt``,
where earlier routes of the frozen lane stopped without an access point (DRT-1231). Each such stop cost
a detailed route of the whole lane, so a new one still repeats the route with that pin's net added.
Paths that still miss setup on the extraction get threshold-voltage swaps in place: a cell takes
the LVT master of its own size, which has the same footprint, so no cell moves and no wire changes.

The reference model runs revision B with ``--revision B`` (and the depth with ``--depth 12``). It has
no bank ports, so it shows the hold but not the second order. On the workload case at depth 12 it gives
1,134 bytes per 1,000 cycles in both revisions, with 38 holds, because pass two stays hidden behind
pass one. Pass two alone gives 1,746 in revision A and 1,744 in revision B. These are model estimates
without bank contention, and the throughput of revision B is measured by the workload run on its RTL.

The registers are the same in both revisions, including ID, because the top is frozen, so software
cannot read which revision it runs on. DEFERRALS and STATUS.DEFER_MAX depend on timing in either
revision and may differ between them. The output packets do not.
