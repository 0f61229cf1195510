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

Review of the functional ECO
============================

Revision B holds off the dispatcher and reorders a lane's bank ports, which changes the ordering of
pass two, so the specification's Functional ECO section, the interface's revision-B parts, the
reference model and both protocol models were read against the requirements and revision A's lane
RTL. Cases were worked by hand, with the reference model and with the two revision-B Murphi runs.
C3 to C5 concern the ECO as the requirements set it, and E1 to E5 the revision-B documents and models.

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 26 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C3
     - If a revision A target stays open after three attempts, an ECO applied only to a signed-off
       revision A is never built.
     - serious
     - The ECO goes on from revision A's best routed database.
     - the release run (not yet run)
   * - C4
     - The hold-off changes pass two's ordering and needs its own review and a redone deadlock
       argument.
     - serious
     - This review of the Functional ECO section and its deadlock argument.
     - the lane model of revision B, this review
   * - C5
     - With 150 cells added, 60 moved and 80 resized, a budget that counts resizes reads 290 against
       the 250 that the requirement counts as 210. A frozen clock-tree check that counts sinks fails on
       the new hysteresis flop.
     - minor
     - The budget counts added and moved cells and reports resized and removed ones beside it. The new
       flops stand under the frozen table's exceptions with their reason.
     - the ECO's cell report (176 added, 0 moved, 48 resized, 155 removed in run 38, Runs, record 21;
       74, 0, 0 and 9 in run 36) and revision B's frozen check, which failed on exactly the removed
       gates and the new flop before they were listed and passes with them (Runs, record 19)
   * - E1
     - The section says the lane was prepared with spare cells next to each bank port. No stage of the
       lane's flow places one, so revision A's signed-off layout has none, and the gates of the four
       arbiters must go into free sites of the routed lane. The only ECO tried on the routed lane
       (Runs, record 10) changed 9 nets. Detailed routing did not stay incremental: one attempt stopped
       with signal 11 at 12.7 GB, and the other reported 612,307 violations on unchanged nets at 60% of
       its first pass.
     - serious
     - The ECO script places its cells in free sites beside each bank port and routes only the changed
       nets, keeping every other route. It is tried on a copy of revision A's routed lane first, and
       the section no longer promises spare cells.
     - revision B's ECO run and its frozen check (not yet run)
   * - E2
     - ``defer_hold`` is 1. The retried-op writer reads a word of bank 2 in cycle 1 and writes it back
       in cycle 2. A remote read of bank 2 reaches the empty serve queue in cycle 1, with no drain or
       dispatcher request on bank 2, and rightly waits. The lane's check "serve request delayed with
       its bank free" counts only drain and dispatcher requests as blockers, so it fails the run. The
       section's list of changes leaves this check out.
     - minor
     - The revision-B patch counts as blocker the request that outranks the serve path in the order in
       use: the drain, or the retried-op writer while ``defer_hold`` is 1, or the dispatcher-path writer
       while it is 0. The section lists the change.
     - the ``eco`` case on revision B's RTL (not yet run)
   * - E3
     - The revision-B argument says that a copy engine waits only for read answers and that it takes
       the deferred head first. It also waits for an idle writer. A held lane's engine finishes a
       literal FIFO op in cycle 1 while the dispatcher-path writer still holds a partial op for bank 2.
       Six remote reads from the other three lanes take bank 2 in cycles 1 to 6, the writer reads in
       cycle 7 and writes back in cycle 8, and the engine hands its op over in cycle 9. The oldest op,
       ready at the deferred head from cycle 2, is taken in cycle 10 at the earliest. The conclusion
       holds, but the argument leaves this wait out.
     - minor
     - The argument adds the wait for an idle writer and bounds it. A waiting engine feeds no writer,
       so the retried-op writer empties after its one op, and the dispatcher-path writer then meets
       only remote reads. Each requester slot gets at most one grant in eight cycles, so the other
       lanes take at most six of any eight cycles of a bank.
     - the lane model of revision B (hand-over to a busy writer, at its size), this review
   * - E4
     - At ``DEFER_DEPTH`` = 14, which the requirements accept, 3 x 14 / 4 rounds down to 10, so the
       hold starts at 10 of 14 entries (71%), before the queue is three quarters full. Every depth that
       is not a multiple of 4 does the same (9 of 13, 11 of 15, 12 of 17). The reference model's
       thresholds round the same way.
     - minor
     - ``DEFER_HOLD_ENTER`` is 3 x ``DEFER_DEPTH`` / 4 rounded up, (3 x ``DEFER_DEPTH`` + 3) / 4 in
       integer arithmetic, in the section, the interface and the model. It stays 9 at 12, 12 at 16 and
       24 at 32. ``DEFER_HOLD_LEAVE`` keeps rounding down.
     - the reference model's self-test of the hold rule (run at depth 12 only)
   * - E5
     - The specification says that a full deferred queue with a copy waiting behind it is the same in
       both revisions and is checked by revision A's run. It is not the same. At 12 entries
       ``defer_hold`` is always 1, so the dispatcher-path writer comes last. With that writer between
       its read and its write-back, the retried-op writer and a remote read on the same bank are served
       first in revision B and after it in revision A. Revision A's run never orders them so, and the
       revision-B lane model cannot fill its queue of 4 behind a waiting copy (at most four ops can
       defer, and its cover is switched off).
     - minor
     - The specification names the state as left out of the models. A fifth op that can defer is added
       to the revision-B lane model if its run stays within five minutes, and the ``eco`` case, which the
       reference model takes to 12 entries in every record, covers it on the RTL.
     - the ``eco`` case on revision B's RTL (not yet run)

Found sound in the same reading. The thresholds at depth 12 are 9 and 6, and the interface's example
follows the rule (H is 1 in cycles 2 to 6, and ``op_ready`` is revision A's again in cycle 7). A retry
needs a ready deferred head and a deferral needs one that is not ready, so the queue never takes a push
and a pop together, ``defer_count`` moves by at most one a cycle, 9 and 6 are always seen, and a lane
whose H is 1 holds at least 6 entries. No op is lost. ``op_ready`` low at the lane pin in cycle t
reaches the dispatcher's ready register in cycle t + 2, so the sends of cycles t - 1 to t + 1 still
arrive, 3 against a window of 8. With at most 5 ops held when ``op_ready`` was last high, the lane then
holds at most 11 against a FIFO of 16. Revision B's ``op_ready`` is never high where revision A's is low. Freedom from
deadlock holds for held writes (the oldest op is never in a held lane's FIFO), for four lanes held at
once (the oldest op is then issued and at a deferred head, in an engine or in a writer), for a held lane
reading another held lane, for the drain and the record end (an idle lane has a count of 0 and H of 0)
and for ``F`` (a deferred op needs no byte at or above its own ``op_low``, which lies below every op that
a hold keeps out). The remote-read bound is right: the retried-op writer uses a bank for at most two
cycles and is idle for one before its next op, so a serve head waits at most 2 cycles and the eighth
request at most 2 + 3 x 7 = 23. In both orders the masks of one granule are disjoint, the interlock
keeps their read-modify-writes apart, a whole-granule op is the only op of its granule, and a remote
read uses only bytes below ``F``, so the bytes out are the same. Revision A's RTL is unchanged, and its
text changed only in pointers to the ECO section and in the width of ``defer_count``, corrected from 5
to 4 bits, which is ``DEFER_COUNT_W`` at depth 12. A reset during a hold clears the count and
``op_ready`` with the lane, and H is 0 from the first cycle after it. The reference model reproduces
1,134 bytes per 1,000 cycles on the workload case in both revisions with 38 holds, and 1,746 and 1,744
for pass two alone. With the three cycles from the count to the dispatcher's ready register added to
the model, revision B gives 1,134 and 1,745. Both revision-B Murphi models were run again and pass,
the message model with 368,372 states in 89 s and the lane model with 2,910,718 states in 200 s, and
they follow the section's rule, order and serve bound, except as E5 says. No RTL of revision B exists,
so nothing was simulated, and revision A's models and the planted faults were not run again.
