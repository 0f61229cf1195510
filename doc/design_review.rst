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

Review of the closure plan
==========================

The 1.5:1 outline, the 6 um grid and the top's clock plan change the architecture, so they were read
against the requirements and this specification before the rebuild, by hand and with read-only runs on
the new floorplan and grid. C1 and C2 were found on the plan for closure, F1 to F7 on its scripts and
text.

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 26 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A lane at 52% is six or seven 15 um pitches tall, which gives a die of 1.64:1 or 1.26:1 with a
       band of three pitches. Pitches of 13.5 to 14 um reach 1.5:1 but put the M9 straps off the
       30 um supply sources.
     - serious
     - A 6 um pitch: lanes of 16 pitches, a band of 7 and a decoder of 34, 348.6 x 234 um (1.49:1),
       and sources on strap crossings.
     - the floorplan check (``die_aspect``, ``die_area_um2``, ``sources:VDD``, ``sources:VSS``); the
       top's ``goals`` and ``ir``
   * - C2
     - A 0.288 um M6 pin is about 1.3 ohm per um. Where a lane's current enters the middle of the pin,
       6 to 9 um from a stack, 5.9 mA drops about 28 mV of the 33.5 mV of run 26, against a 14 mV share,
       and more cuts or wider pins alone leave 15 mV or more.
     - serious
     - A stack at every M9 crossing, every 6 um along each pin, and three times the pins, so a lane pin
       carries 2.0 mA at most 3 um from a stack (about 3.9 mV).
     - the top's ``ir``, with its drop map
   * - F1
     - With the first sources (VDD rows at y 3 to 213 um) the worst VDD node, on lane 1's north pin
       18 um past the last row, comes to 13.9 mV in a resistor model of the grid, 99% of the 14 mV
       share; 1% more lane power fails it.
     - serious
     - Sources at 15 + 30k um (VDD) and 12 + 30k um (VSS) in both directions, the same density, so
       no pin is more than 15 um from a source row of its net. Wider M6 pins (0.416 um gave 11.3 mV in
       the model) remain for the next partition build if the top's IR run needs them.
     - the top's ``ir``
   * - F2
     - The east half of the lanes' clock feed, 90 um from the hub at x 208.1 um, put a buffer at
       x 253.1 um, inside the keep-out; the legalizer moved it 9 um and left a 54 um step.
     - minor
     - A piece whose buffer would stand in a placement blockage is cut into more pieces.
     - the top's tree stage log (feed points); the floorplan check (``keepout_cells``)
   * - F3
     - A partition buffer's side test compared the pin centre, 0.12 um inside the outline, with the
       outline, so the decoder's and the lower lanes' buffers were placed inside the partitions until
       the legalizer moved them.
     - minor
     - The side test allows half a micron.
     - the top's tree stage log
   * - F4
     - In lanes 1 and 3 (R180, MY) the crossbar pins span x 214.2 to 257.4 um, and about 65 of them
       entered the 6 um strips beside a keep-out at x 245 to 265 um.
     - minor
     - The keep-out moves to x 262 to 282 um, still east of centre between the hub and the drain.
     - the floorplan check (``keepout_*``)
   * - F5
     - The leaf split was one pass: a leaf of 24 x 64 um splits into halves of about 24 x 32 um, still
       over the 50 um limit.
     - minor
     - A half that is still too wide is split again, up to three passes.
     - sign-off ``clocks`` (clock-pin slew at TT) at each level
   * - F6
     - The specification gave 1.6 um mesh straps, the first source set, M5 to M7 over the keep-out
       (only M6 runs east-west), the input port next to the band, no VSS pin currents, and about
       28 mV for the old pin drop, where its own figures give 25 mV.
     - minor
     - The text now follows the scripts.
     - (text)
   * - F7
     - The decoder's token pins start 1.5 um above the lower token SRAMs, at y 88 um, so 19 of its 67
       pins face the channel beside lane 2 instead of the band (y 96 to 138 um).
     - minor
     - Not fixed in this decoder build, which was already routing. The pins should start at the band
       at the next decoder build.
     - (open)

Found sound in the same reading: the outline arithmetic (areas, utilizations of 51.9% and 53.9%, whole
pitches and rows), channels of 10.0 to 10.2 um, the pin sides, room for the top's logic (about 26% of
the band and north-west region), an M8 strap over every partition M6 pin in every orientation, a stack
on every pin every 6 um, at most four cuts across the stack pads, the decoder's SRAM gaps, the clock
method and the chain balance.
