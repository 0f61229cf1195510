=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone. Each finding
below is a case that was worked through the plan and failed, with the fix that the plan and the
specification now hold and the test or run that covers it. Bench runs are named by their ``+test``
argument.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 26 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A record opens with literal 0x00 and a copy of distance 1, length 258. Both merge into one op for
       granule 0 whose seed is its own byte 0. The op tests that byte against ``F``, but it is the
       lane's oldest op, so ``F`` never passes byte 0. It and the 32 granules behind it defer, the
       queues fill and pass two hangs. "abc" with distance 3 hangs the same way.
     - serious
     - ``F`` and the lane reports are kept to the byte. Source bytes at or above an op's ``op_low`` are
       its own literals and come from the op, and only bytes below it are tested against ``F``.
     - ``zeroruns`` (zero runs at a record start and mid-granule, "abc" + 3, "abcd" + 4),
       ``dcmp_messages``
   * - R2
     - A 20,000-byte record drains and the next begins "ABCDEFGH12345678" with copies of distance 16
       and 8. The delayed frontier still holds 20,000, so lane 3 reads granule 2 before lane 2 has
       written it, and bytes 24 to 31 come from the old record.
     - serious
     - Round control clears ``F`` and the frontier history when pass two of a record starts, and holds
       the first op until the cleared value has reached every lane.
     - ``short``, ``workload`` (back-to-back records opening with short copies), ``dcmp_messages``
   * - R3
     - A 24-byte record, or a 32-byte record of literals, looks complete while its last op is still in
       the band, because every lane is empty. The drain then reads stale words.
     - serious
     - A chunk ends, and the drain starts, only when ``F`` reaches the chunk's end offset.
     - ``short`` (back-to-back records of 1 to 64 bytes), ``dcmp_messages``
   * - R4
     - With 15-bit offsets a 32,768-byte record ends at offset 0, so ``F`` falls back to 0 and deferred
       ops never retry. A 32,769-byte record overwrites byte 0 with no error, and a distance beyond the
       record start wraps and hangs.
     - serious
     - Offsets, frontier and ``F`` are 16 bits. Distances beyond the current offset and output beyond
       32,768 bytes are decoding errors that close the record.
     - ``limits`` (32,768 and 32,769 bytes, distances beyond the start up to 32,768)
   * - R5
     - ``rst_n`` falls in mid-drain with ``m_axis_tready`` low. ``tvalid`` drops without ``tlast`` and
       the next record joins the open packet. On the input side the DMA resumes the abandoned record.
     - serious
     - ``rst_n`` is the ARESETn of both streams, so the DMA channel and the output buffer are reset
       with the core, and the integration notes require it.
     - ``reset_core`` (reset in mid-input and mid-drain, then a full record with framing checked)
   * - R6
     - M5 straps only over the SRAMs leave the cell rows of the lane's logic with no vertical strap, and
       seven rows in eight reach no M6 pin.
     - serious
     - M5 straps run across the whole partition and cross every rail, the SRAM supply stripes and the M6
       straps.
     - CI placement run (an unconnected supply fails it), sign-off grid and ir of each partition
   * - R7
     - The lanes' M6 pins meet the top's M8 straps only where one happens to lie above, and the
       mirrored lanes move those places (90 um is 20.8 strap periods). Only 2 to 4 of 21 pins of a net
       are fed, so the current between them is counted at neither level.
     - serious
     - Partition M6 straps are symmetric about the centre line at a pitch that divides the height, and
       the top puts an M8 strap over every one.
     - CI floorplan check (an M8 strap over every partition M6 strap in every orientation), sign-off ir
       of the top
   * - R8
     - ``op_ready`` fell only at a full deferred queue. About six ops already in the band still arrive,
       the first that cannot resolve sits in the copy engine and blocks the FIFO, literal writes
       included, and retries had no way of their own to the copy engine. Chained zero runs do this in ordinary traffic.
     - serious
     - ``op_ready`` is a credit on the input FIFO, and a retry takes the copy engine ahead of the FIFO
       head.
     - ``dcmp_lane_pipeline``, ``chains``, ``zeroruns``
   * - R9
     - A flop behind a closed clock gate misses its synchronous reset, so a stalled queue count keeps
       its value and is unknown in a four-state run.
     - minor
     - The clock gate wrapper opens the gate while its reset is asserted.
     - four-state simulation after reset, ``reset_core`` (reset with a queue stalled)
   * - R10
     - A fixed block holding only end-of-block is a valid empty record, and a failed record also sent
       nothing, so the output buffer lost count of the records.
     - minor
     - Every record gives one packet, and an empty or failed record gives one null beat with ``tlast``.
     - ``blocks`` (empty record), ``limits`` (every error code)
   * - R11
     - Depth moves the lane by only about -900 to +3,700 cells over 12 to 32 entries, so a fixed
       120 x 90 um outline can miss 52%. A depth that is not a multiple of 4 gives fractional ECO
       thresholds.
     - minor
     - The depth is a multiple of 4, set once from the first synthesis, and the outlines are derived
       from the synthesized areas.
     - first synthesis cell count, CI floorplan check of utilization
   * - R12
     - Header cost per record slows short records (0.77 bytes a cycle at 2 KiB), and fixed blocks were
       outside the header budget.
     - minor
     - Header and table build take under 1,500 cycles a block, fixed blocks included, and the sustained
       workload is records of 4 to 32 KiB at about 3:1.
     - ``workload`` (``FIGURE bytes_per_kcycle``), ``blocks`` (header cycles checked on every block)

Found sound, on the plan's numbers and hand estimates with no flow run: the address map and drain
order, the serialized read-modify-writes of one granule, the phase rule, pass one at about 1.6 bytes a
cycle on 32 KiB records, the seven-stage remote read, the decoder loop at about 870 and 980 ps per stage
at the slow corner (typical-only SRAM view derated by 10%), the starting utilizations of 51.9% and
54.1%, the 10 um channels, the pin edges, the horizontal tracks past the keep-out, and the ECO hold-off
at depths 12, 16 and 32 once R1 is fixed.

Second reading
==============

A second reading of the fixed plan found five more cases. Each is resolved as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - S1
     - Two remote-read responses reach one lane in the same cycle and one is lost.
     - serious
     - Fixed in the plan. The pending table has one entry per requester and slot, and responses are
       tagged by slot, so two owners answering one requester use different slots and ports.
     - crossbar assertion, ``chains``, ``workload``
   * - S2
     - A truncated record, or an error near ``tlast``, goes on consuming the next record's input.
     - serious
     - Fixed. The aligner carries ``tlast`` and the valid-bit count, running out is ``ERR_TRUNCATED``,
       input is discarded only up to the record's own ``tlast``, and every invalid header or code is an
       error.
     - ``limits``
   * - S3
     - Asynchronous assertion of a reset corrupts registers that the other, live domain is reading.
     - serious
     - Fixed. Both edges of each reset pass a synchronizer of two plain flops, so a reset acts on one
       edge for a whole domain, and that latency is part of the minimum length.
     - ``reset_core``, ``reset_axil``, ``reset_both``
   * - S4
     - The top's IR run has no load for the partitions, so the top's share of the drop is not
       measured.
     - serious
     - Rule placed in the specification. The top's IR run loads every partition's supply pins with that
       partition's measured power. Not built yet.
     - sign-off ir of the top
   * - S5
     - A core reset leaves an accepted AXI4-Lite access without a response, and the bus hangs.
     - serious
     - Fixed. The access is answered with SLVERR and no register is written, and both sides of the
       handshake are idle before the next address is taken.
     - ``reset_core``

The Murphi models ``dcmp_messages`` and ``dcmp_lane_pipeline`` run with ``make model``.

Changes made during implementation
==================================

These changed the plan's pipelines or rules after the review, and each was checked in the same way, by
a model or a directed test.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The lane's op decode (need, lowest byte, read granules) took 48 gate levels in one cycle into the
       FIFO head.
     - minor
     - A decode register that never stalls sits between the op input register and the FIFO, and
       ``op_ready`` counts it. An op shows in the lane's report 2 cycles after its pins, as before.
     - ``dcmp_lane_pipeline`` with a planted fault that leaves the decode register out of ``op_ready``
   * - I2
     - An AXI4-Lite reset falls a few cycles into a write. The master drops its valids, the slave's own
       reset is still in its synchronizer, and the slave passes the write on although no handshake took
       place at the pins.
     - serious
     - The slave confirms the handshake from the valids sampled at the ready edge before it raises its
       request to the registers. A write lands if and only if AW and W were both taken before the reset.
     - ``reset_axil``, ``reset_both``
