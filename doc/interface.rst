========================
Tongariro-DCMP interface
========================

The engine ``dcmp_engine`` takes compressed records on a 64-bit AXI4-Stream, returns each record's
output as one packet on a 256-bit AXI4-Stream, and is configured and watched through an AXI4-Lite slave
and one interrupt. This document gives what is seen at those ports and at the partition ports. The
streams follow the AMBA AXI4-Stream Protocol Specification and the slave follows the AXI4-Lite rules of
the AMBA AXI and ACE Protocol Specification. Only what those documents leave open is given here.

Ports of dcmp_engine
====================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 900 MHz
   * - ``axil_clk``
     - 1
     - in
     -
     - AXI4-Lite clock, ``clk`` divided by two, synchronous
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, also ARESETn of both streams
   * - ``axil_rst_n``
     - 1
     - in
     - async
     - AXI4-Lite reset, active low, ARESETn of the AXI4-Lite interface
   * - ``s_axis_tdata``
     - 64
     - in
     - ``clk``
     - compressed bytes, byte 0 in [7:0]
   * - ``s_axis_tkeep``
     - 8
     - in
     - ``clk``
     - valid bytes of the beat
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a record
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - engine takes the beat
   * - ``m_axis_tdata``
     - 256
     - out
     - ``clk``
     - output bytes, byte 0 in [7:0]
   * - ``m_axis_tkeep``
     - 32
     - out
     - ``clk``
     - valid bytes of the beat
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - last beat of a record's packet
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - output buffer takes the beat
   * - ``s_axil_awaddr``
     - 8
     - in
     - ``axil_clk``
     - write address, bits [1:0] ignored
   * - ``s_axil_awprot``
     - 3
     - in
     - ``axil_clk``
     - ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1, 1
     - in, out
     - ``axil_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - 32
     - in
     - ``axil_clk``
     - write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``axil_clk``
     - byte strobes, honoured per byte
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1, 1
     - in, out
     - ``axil_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - ``axil_clk``
     - write response, OKAY or SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1, 1
     - out, in
     - ``axil_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - 8
     - in
     - ``axil_clk``
     - read address, bits [1:0] ignored
   * - ``s_axil_arprot``
     - 3
     - in
     - ``axil_clk``
     - ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1, 1
     - in, out
     - ``axil_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - 32
     - out
     - ``axil_clk``
     - read data
   * - ``s_axil_rresp``
     - 2
     - out
     - ``axil_clk``
     - read response, OKAY or SLVERR
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1, 1
     - out, in
     - ``axil_clk``
     - read data handshake
   * - ``irq``
     - 1
     - out
     - ``clk``
     - interrupt, level, active high
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - 24, 24
     - in, out
     - both, in ``shift``
     - scan chains 0 to 23

Every functional output is driven from a flop and every functional input is registered next to its
pin.

Compressed stream
=================

A record is one packet, the beats up to and including the one with ``tlast``. The master must keep to
these rules:

* ``tkeep`` is contiguous from byte 0, and only the ``tlast`` beat may have a partial ``tkeep``.
* A null beat (``tkeep`` = 0) is allowed only as the ``tlast`` beat.
* Bytes are little-endian. Byte 0 of a beat is ``tdata[7:0]``, and bit 0 of the stream is bit 0 of
  byte 0 (RFC 1951, section 3.1.1).

The engine's behaviour for input that breaks these rules is not specified, and the testbench does not
drive such input. ``s_axis_tready`` may be low in any cycle. It stays low at a record boundary while
CTRL.ENABLE is 0 and while the decoder has no room. A record that consists of a single null beat ends
with ``ERR_TRUNCATED``. Decoding ends after the block marked BFINAL, and any further bytes of the
record are taken and dropped without an error. After a decoding error the rest of the record is taken
and dropped up to its ``tlast``, and the next record is decoded normally.

Decompressed stream
===================

Each record, in the order the records came in, gives exactly one packet. Beat k holds output bytes 32k
to 32k + 31, byte 0 in ``tdata[7:0]``. Every beat but the last has ``tkeep`` all ones. The last beat
has ``tlast`` set and keeps bytes 0 to (length - 1) mod 32, and its bytes beyond the record's end are
zero. A 40-byte record, for example, gives two beats, the second with ``tkeep`` = 32'h0000_00ff and
``tdata[255:64]`` zero.

A record with no output bytes, or one that ended with a decoding error, gives a single null beat with
``tkeep`` = 0, ``tdata`` = 0 and ``tlast`` = 1. Its error code and record number are in ERROR_INFO.

AXI4-Lite slave
===============

The slave serves one access at a time and answers every access that it has taken. A write needs both
AW and W. ``s_axil_awready`` and ``s_axil_wready`` are raised together, in a cycle in which the slave is
idle and both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high, so the slave takes the address and the
data in one cycle. ``s_axil_arready`` is raised when the slave is idle, ``s_axil_arvalid`` is high and no
write is waiting (``s_axil_awvalid`` and ``s_axil_wvalid`` both high). The response is OKAY, except for an
access cut by a core reset, which gets SLVERR (section Resets at the ports).

Each access is passed to the registers in the ``clk`` domain through a four-phase request and
acknowledge, and a register is read or written whole in one ``clk`` cycle. ``s_axil_wstrb`` is honoured
per byte, so a byte with its strobe low is left unchanged. Writes to read-only registers and to
unmapped offsets are ignored, and reads of unmapped offsets return 0, all with OKAY.

Registers
=========

Every register is 32 bits wide and lives in the ``clk`` domain. Bits that the tables do not list read
as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 16 44

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x44430100
     - identification, "DC" (0x4443) in [31:16], version 1.0 in [15:0]
   * - 0x04
     - CTRL
     - RW
     - 0x0
     - enables
   * - 0x08
     - STATUS
     - RO
     - 0x0
     - engine state
   * - 0x0C
     - IRQ_STATUS
     - RW1C
     - 0x0
     - interrupt events
   * - 0x10
     - RECORDS
     - RO
     - 0x0
     - output packets sent since reset, wraps at 2^32
   * - 0x14
     - ERROR_INFO
     - RO
     - 0x0
     - last decoding error
   * - 0x18
     - BYTES_OUT
     - RO
     - 0x0
     - output bytes sent since reset, wraps at 2^32
   * - 0x1C
     - DEFERRALS
     - RO
     - 0x0
     - ops moved into a deferred queue since reset, all lanes, wraps at 2^32 (section Deferral
       statistics)
   * - 0x20
     - LAST_LENGTH
     - RO
     - 0x0
     - output length in bytes of the last record (0 to 32,768), 0 for an error record

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 10 22 52

   * - Register
     - Bits
     - Field
     - Meaning
   * - CTRL
     - [0]
     - ENABLE
     - new records may start. It resets to 0, so software writes CTRL before the first record. A write
       of ENABLE acts on ``s_axis_tready`` by the edge at which the write's BVALID rises
   * - CTRL
     - [1]
     - IRQ_ENABLE_DONE
     - IRQ_STATUS.DONE drives ``irq``
   * - CTRL
     - [2]
     - IRQ_ENABLE_ERROR
     - IRQ_STATUS.ERROR drives ``irq``
   * - STATUS
     - [0]
     - BUSY
     - a record is between its first beat taken and its last beat sent
   * - STATUS
     - [1]
     - DECODER_BUSY
     - the decoder is working on a record
   * - STATUS
     - [2]
     - DRAIN_ACTIVE
     - the drain is sending a packet
   * - STATUS
     - [15:8]
     - DEFER_MAX
     - largest ``defer_count`` of the four lanes, 6 ``clk`` cycles late (section Deferral statistics)
   * - IRQ_STATUS
     - [0]
     - DONE
     - a record's packet has been sent, error records included. Write 1 to clear
   * - IRQ_STATUS
     - [1]
     - ERROR
     - a record ended with a decoding error. Write 1 to clear
   * - ERROR_INFO
     - [3:0]
     - CODE
     - code of the last error (Specification, section Errors), 0 while there has been none
   * - ERROR_INFO
     - [31:8]
     - RECORD
     - number of the record with that error, counted from 0 after reset (the value RECORDS had before
       its packet), low 24 bits

Within 5 ``clk`` cycles after the last beat of a packet is taken, that is by the fifth edge after the
one at which it is taken, IRQ_STATUS.DONE is set, RECORDS counts up and LAST_LENGTH is loaded. For an
error record IRQ_STATUS.ERROR is set and ERROR_INFO is loaded at the same edge. BYTES_OUT holds every
byte of a packet by the time its DONE bit is set, and ``irq`` follows one cycle later, by the sixth
edge.

STATUS.BUSY, DECODER_BUSY and DRAIN_ACTIVE follow the ports as below, with edges counted in the same
way from the ``clk`` edge at which a beat is taken.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Bit
     - Rises
     - Falls
   * - BUSY
     - at the second edge after a record's first beat is taken
     - at the edge that sets DONE for the last record in flight, the fifth after its packet's last beat
       is taken
   * - DECODER_BUSY
     - at the fifth edge after a record's first beat is taken, later if earlier beats still wait for
       the decoder
     - at the second edge after the one at which the top takes the end token of the last record in
       the decoder (partition port ``token_valid``, section Partition ports)
   * - DRAIN_ACTIVE
     - three edges before ``m_axis_tvalid`` rises with the packet's first beat, or three edges after
       ``m_axis_tvalid`` rises with a null beat
     - at the sixth edge after the packet's last beat is taken

Bytes after the BFINAL block that are still taken and dropped keep neither BUSY nor DECODER_BUSY set.

Deferral statistics
-------------------

A lane pulses ``defer_event`` for one cycle each time its copy engine moves the head of its input FIFO
into the deferred queue (Specification, section Deferral, retries and rounds), and ``defer_count`` rises
by one in the same cycle. DEFERRALS adds up these pulses over the four lanes, and STATUS.DEFER_MAX shows
the largest of the four ``defer_count`` values. Both reach the registers through the same band
pipeline, so they lag the lane pins by a fixed number of cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - DEFERRALS
     - STATUS.DEFER_MAX
   * - source
     - ``defer_event`` of lanes 0 to 3
     - ``defer_count`` of lanes 0 to 3
   * - update
     - adds the number of lanes pulsing in a cycle, 0 to 4
     - the largest of the four counts, rising and falling with them
   * - lag from the lane pins
     - a pulse in cycle c is included from cycle c + 5
     - the value in cycle c + 6 is the largest count of cycle c
   * - range
     - 0 to 2^32 - 1, wraps to 0, never saturates
     - 0 to ``DEFER_DEPTH`` (12)
   * - value while the engine is idle
     - holds
     - 0
   * - core reset (``rst_n``)
     - 0
     - 0
   * - AXI4-Lite reset alone
     - no effect
     - no effect
   * - writes
     - ignored, there is no clear
     - ignored

An op leaves the deferred queue only into the copy engine, so each op is counted at most once, and a
retry is not counted. Literal-only ops never defer. A record's count therefore lies between the ops that
must defer in any timing and the ops that read bytes below their own ``op_low``. Where it falls between
the two depends on how early ``F`` reaches each lane, and no further value is specified.

Two cases are fixed in any timing, and the testbench builds records from them:

* An op whose sources all lie below ``F`` when it first reaches the copy engine never defers. A copy
  that reads only bytes of the first half of the token store is normally such an op, because the
  second half waits for the decoder to fill it and ``F`` reaches the half boundary in the meantime.
  Such a copy may defer when pass one completes the second half before the first half has been sent.
* An op that reads bytes of the op just ahead of it in the same lane, issued right behind it as the
  two ops of one granule are, always defers, exactly once. The copy engine looks at the next op in the
  cycle after it hands the first one to a writer, while ``F`` passes the first op's bytes only several
  cycles after its bank write.

The ops of a record that ends with an error go through pass two like any other.
A record's deferrals all happen before its last op completes, which is before its drain starts, so
DEFERRALS holds every deferral of a record by the time that record's DONE bit is set. The next record's
pass two can start while this packet is still sent, so the count of one record alone is read once the
engine is idle. DEFER_MAX is a level and not a high-water mark. It is 0 whenever every deferred queue is
empty, and during a record a read returns the occupancy of one cycle. If every op that can defer in a
record lies in one lane and n of them must defer, no read during that record returns more than n, and a
read taken 6 or more cycles after all n have started to wait, while they still do, returns exactly n.

Interrupt
=========

``irq`` is a registered level in the ``clk`` domain:

``irq = (IRQ_STATUS.DONE & CTRL.IRQ_ENABLE_DONE) | (IRQ_STATUS.ERROR & CTRL.IRQ_ENABLE_ERROR)``

It follows a change of either register one ``clk`` cycle later. Software clears it by writing 1 to the
bits of IRQ_STATUS that are set, or by clearing the enables.

Requests that meet
==================

The outcomes below are those of revision A, the frozen design. Revision B changes the outcomes at a
lane's banks while it holds off the dispatcher (section dcmp_lane in revision B).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - two ops on one granule
     - Their masks are disjoint and they are never in flight at once. Each read-modify-write merges only
       its own bytes, so the order in which they land is free and the word ends the same.
   * - a remote read and a read-modify-write of the same word
     - The order is free. The reader uses only bytes below ``F``, and the writer changes only bytes at or
       above its own ``op_low``, which is at least ``F``.
   * - a dispatcher write and a remote read on one bank
     - The write goes first and the read waits a cycle, which adds to its latency. The data it returns
       are the same either way.
   * - a drain read and any other bank access
     - They cannot meet. The drain runs only when every lane is idle, and the next record's pass two
       waits for it.
   * - two read requests for one owner in one cycle
     - Both enter the owner's pending table, which forwards one a cycle in round-robin order.
   * - two read responses for one lane in one cycle
     - They come on different slots and so on different response ports.
   * - CTRL.ENABLE cleared while a record is in flight
     - The record's input is still taken up to its ``tlast`` and the record completes with its packet.
       No further record starts while ENABLE is 0, because ``s_axis_tready`` stays low at the record
       boundary.
   * - CTRL.IRQ_ENABLE_DONE or IRQ_ENABLE_ERROR changed while an event is set
     - ``irq`` follows one ``clk`` cycle later.
   * - a W1C write to IRQ_STATUS in the cycle of a new event on the same bit
     - The event wins and the bit stays 1.
   * - a counter read (RECORDS, BYTES_OUT, DEFERRALS) while it is updated
     - Either the old or the new value is returned, never a mixture, since the register is read whole in
       one ``clk`` cycle and the update at the end of that cycle is not included. Which one is returned
       is free, because the interface does not fix where that cycle falls against the AXI4-Lite
       handshake.
   * - a write and a read arriving together
     - The write goes first, then the read.
   * - AW and W in either order
     - The slave waits until both are valid and takes them in the same cycle.
   * - a new access while one is in progress
     - Its address is not taken until the response of the current access has been accepted.

Resets at the ports
===================

Each reset's minimum length and the reason for it are given in the Specification, section Resets. No
port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - ``rst_n`` alone
     - ``axil_rst_n`` alone
     - both
   * - compressed stream
     - ``s_axis_tready`` falls within 4 ``clk`` cycles and stays low. The record in flight is abandoned
       and beats taken in those cycles are dropped. The DMA channel is reset with the core and starts
       again with a new record.
     - no effect
     - as ``rst_n`` alone
   * - decompressed stream
     - ``m_axis_tvalid`` falls within 4 ``clk`` cycles and stays low. An open packet ends without
       ``tlast``, and the output buffer, reset with the core, drops it. The next packet is a whole new
       record.
     - no effect
     - as ``rst_n`` alone
   * - AXI4-Lite
     - The slave takes no address after the fourth ``clk`` edge that samples ``rst_n`` low.
       An access that was taken and not yet answered gets SLVERR. A write gets BRESP = 2'b10 and writes
       no register, and a read gets RRESP = 2'b10 with RDATA = 0. A response already presented stays as it is. No new
       address is taken until the core reset has ended and both sides of the handshake are idle.
     - BVALID, RVALID and every ready are low during the reset, and no response is given for an access
       in flight, since the master is reset too. A write lands whole if its AW and W handshakes took
       place before the reset, and otherwise leaves the registers unchanged. A handshake counts only at a
       rising edge of ``axil_clk`` where VALID and READY are both high, so a ready that is still high in
       the first cycles of the reset takes nothing once the master has dropped its valid. The registers
       and the engine keep running.
     - The slave returns to idle, the registers return to their reset values, and no response is given.
   * - registers and ``irq``
     - reset values, ``irq`` falls within 4 ``clk`` cycles
     - no effect
     - reset values

An access or a beat offered in the first cycle after a reset ends is held, not lost:

* After ``rst_n`` rises, ``s_axis_tready`` stays low until CTRL.ENABLE is written, and
  ``m_axis_tvalid`` stays low until a record has been decoded.
* After ``rst_n`` rises, an AXI4-Lite access waits with its ready low until the core has left reset,
  and is then served with OKAY against the reset values.
* After ``axil_rst_n`` rises, an AXI4-Lite access waits until the ``clk`` side of the handshake is idle,
  and is then served normally.

In both AXI4-Lite cases the address is taken within 8 ``axil_clk`` cycles after the reset rises,
counted from the first ``axil_clk`` edge that samples the reset high, or from the acceptance of the
SLVERR response to an access that a core reset cut, if that is later.

Partition ports
===============

Both partitions run on ``clk`` only and register every port inside the partition. Each has ``clk``,
``rst_n`` (the core reset, registered once more at its pin), ``scan_en`` and four scan chains
(``scan_in[3:0]``, ``scan_out[3:0]``) besides the ports below. The ready signals follow the credit
contract of the Specification, section Credit.

dcmp_decoder
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``in_valid``, ``in_data``, ``in_keep``, ``in_last``
     - 1, 64, 8, 1
     - in
     - compressed beats from the top's port registers, as on ``s_axis``
   * - ``in_ready``
     - 1
     - out
     - credit, window ``IN_CREDIT_WINDOW`` = 8
   * - ``token_valid``, ``token_data``
     - 1, 64
     - out
     - tokens in order (Specification, section Tokens)
   * - ``token_ready``
     - 1
     - in
     - credit, window ``TOKEN_CREDIT_WINDOW`` = 8
   * - ``busy``
     - 1
     - out
     - the decoder holds a record, shown as STATUS.DECODER_BUSY

dcmp_lane
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``op_valid``, ``op_data``
     - 1, 113
     - in
     - granule ops (Specification, section Granule ops)
   * - ``op_ready``
     - 1
     - out
     - credit into a FIFO of ``OP_FIFO_DEPTH`` = 16, window ``OP_CREDIT_WINDOW`` = 8
   * - ``frontier``
     - 16
     - in
     - watermark ``F``
   * - ``low_valid``, ``low_byte``
     - 1, 16
     - out
     - lowest ``op_low`` of the lane's incomplete ops, ``LOW_NONE`` (16'hffff) with ``low_valid`` = 0
       when the lane is empty
   * - ``read_valid``, ``read_granule``, ``read_slot``
     - 1, 12, 1
     - out
     - source read of granule ``G`` on slot 0 or 1, at most one a cycle and one outstanding per slot
   * - ``read_rvalid0``, ``read_rdata0``
     - 1, 64
     - in
     - response for slot 0, any cycle
   * - ``read_rvalid1``, ``read_rdata1``
     - 1, 64
     - in
     - response for slot 1, any cycle, in any order against slot 0
   * - ``serve_valid``, ``serve_index``, ``serve_tag``
     - 1, 10, 3
     - in
     - read of lane-local index ``L`` for tag ``{requester, slot}``, at most one a cycle
   * - ``serve_rvalid``, ``serve_rtag``, ``serve_rdata``
     - 1, 3, 64
     - out
     - answer with the request's tag, at most one a cycle, in any order
   * - ``drain_valid``, ``drain_index``
     - 1, 10
     - in
     - drain read of lane-local index k, only while the lane is idle
   * - ``drain_rvalid``, ``drain_rdata``
     - 1, 64
     - out
     - the word of lane-local index k, which is granule 4k + lane of the record
   * - ``defer_count``
     - 4
     - out
     - occupancy of the deferred queue (``DEFER_COUNT_W`` bits, 4 at ``DEFER_DEPTH`` = 12)
   * - ``defer_event``
     - 1
     - out
     - one-cycle pulse for each op moved into the deferred queue

The serve and read ports have no ready. The lane queues up to eight serve requests, which is the most
that four requesters with two slots each can have outstanding, so the queue never overflows. The lane
takes every response in the cycle it arrives.

The latencies below are fixed, and assertions in the RTL check them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Latency
   * - ``drain_valid`` to ``drain_rvalid``
     - exactly 3 cycles (2 from the lane's input register to its output register)
   * - ``serve_valid`` to ``serve_rvalid``, bank free and serve queue empty
     - 3 cycles, more by one for each cycle of waiting
   * - ``read_valid`` to ``read_rvalid0`` or ``read_rvalid1`` through the crossbar, no contention
     - 5 cycles at the lane ports, 7 from the request register to the input register

dcmp_lane in revision B
-----------------------

The functional ECO (Specification, section Functional ECO) has the same ports as revision A, and
everything above holds for it except what follows. Revision B holds off the dispatcher while its
deferred queue is full to three quarters. The hold is a register inside the lane, and it can be
followed from ``defer_count`` alone. With H(t) the hold in cycle t,

``H(t+1) = defer_count(t) >= 9 || (H(t) && defer_count(t) > 6)``

and H is 0 after reset. The thresholds are (3 x ``DEFER_DEPTH`` + 3) / 4 and ``DEFER_DEPTH`` / 2, rounded
down.
``defer_count`` changes by at most one a cycle, so H rises in the cycle after the first cycle with a
count of 9 and falls in the cycle after the first cycle with a count of 6. ``op_ready`` is low in
every cycle in which H is 1. In a cycle in which H is 0 it is exactly what revision A would give for
the same ops held. The credit window is unchanged, so up to ``OP_CREDIT_WINDOW`` = 8 ops may still
arrive after the first low cycle, and the lane takes them.

.. list-table:: Example of a hold at ``DEFER_DEPTH`` = 12
   :header-rows: 1
   :widths: 22 8 8 8 8 8 8 8 8 8 8

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``defer_count``
     - 8
     - 9
     - 10
     - 9
     - 8
     - 7
     - 6
     - 6
     - 7
     - 8
   * - H
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
   * - ``op_ready``
     - A
     - A
     - 0
     - 0
     - 0
     - 0
     - 0
     - A
     - A
     - A

Here "A" stands for revision A's value. The count of 7 and 8 in cycles 8 and 9 does not start a new
hold, since H is 0 and the count is below 9.

While H is 1 the lane's bank ports serve deferred read-modify-writes first, then remote reads, then
dispatcher writes. A serve request then waits for its bank only behind the writer of retried ops, for
at most two cycles, and the path from ``serve_valid`` to ``serve_rvalid`` takes at most
3 + 2 + 3k cycles, where k (at most 7) is the number of serve requests queued ahead of it. This bound
holds while H stays 1. While H is 0 the order and the latencies are revision A's.

The output of every record is the same in both revisions, byte for byte and packet for packet, and the
drain reads the same words. Only the cycles change: when ``op_ready`` is low, when ops reach the banks,
and the latency of remote reads. At the engine's ports this shows only as the cycle in which each
output beat is sent, and in DEFERRALS and STATUS.DEFER_MAX, which depend on timing in both revisions.
The registers, ID included, read the same in both revisions.

.. list-table:: Requests that meet on one bank of a lane in revision B
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - a deferred read-modify-write and a dispatcher write, H = 1
     - The deferred write goes first. For two ops of one granule the masks are disjoint and the
       interlock keeps their read-modify-writes apart, so the word ends the same in either order.
   * - a deferred read-modify-write and a remote read, H = 1
     - The deferred write goes first and the read waits, at most two cycles. For one word the order
       of the read against the write is free, as in revision A, because the reader uses only bytes
       below ``F``.
   * - a remote read and a dispatcher write, H = 1
     - The read goes first and the write waits. The data the read returns are the same either way.
   * - any two of these, H = 0
     - As in revision A (section Requests that meet).
   * - a dispatcher read-modify-write between its read and its write-back when H rises
     - Its write-back now comes last. A deferred read-modify-write of the same word waits for it
       through the interlock, and the word ends the same.
   * - a drain read and a held lane
     - They cannot meet. The drain reads only an idle lane, whose count is 0 and whose H is 0.
   * - a push or a pop of the deferred queue in a cycle that H is computed from
     - H takes the count of that cycle. The push or pop counts one cycle later.
   * - an op at ``op_valid`` in the first cycle with H = 1, or within the credit window after it
     - The lane takes it into its FIFO.

Which of two requests at one bank goes first is fixed by the arbiter, but it shows at no pin except
as timing, and the bytes are the same either way. A testbench of revision B at the engine's ports
therefore checks the output bytes, H against ``defer_count``, ``op_ready`` against H and the serve
latency bound, and it must not expect one order of bank accesses. The order itself is checked inside
each lane of revision B, where its checker compares every grant of the bank ports with the order of
the specification's section Bank ports in revision B.
