10. Gate-level runs, decoder mutants and the decoder's RTL comparison
--------------------------------------------------------------------

Three misses of the partitions' sign-off (record 7) came from the testbench, the cases and the synthesis
settings rather than from the layout.

Gate-level simulation failed at both partitions because the top's assertions judged register states in
the first cycle of a random start, before the synchronized reset had reached them. The testbench now
turns assertions off at time zero and on once each reset has been low for its minimum length. With
that, ``signoff run --only gatesim`` passes on the lane's and the decoder's synthesized and final
netlists, from three random starts and from all ones (23 items each).

The decoder's mutation check caught 25 of 30 mutants. Three new records in the cases catch three more:
a code-length code of two 1-bit codes (``blocks``), a dynamic block after a fixed one whose code-length
code lengths read like HLIT or HDIST above 29 at every 3-bit step (``blocks``), and a stored LEN and
NLEN mismatch followed by a record cut inside its stored LEN (``limits``). The score is now 27 of 30
(90%). The survivors change nothing that the specification fixes: ``busy`` rising one cycle late at a
record's start (STATUS.DECODER_BUSY has no latency), the mask of the repeat-16 extra bits (only bits 1:0
are read), ``lit_symbols`` loaded in HEADER (always loaded again before use), the END item's count (read
only for literals) and ``repeat_extra`` under reset (read only with ``repeat_valid``).

The decoder's RTL comparison left 2,338 registers and 50 SRAM inputs unproved. Scratch syntheses showed
three causes. Bits that every load sets to 1 in registers without a reset (``lit_symbols[8]``,
``total_symbols[8]``, ``close_kind[1]``) became constants with no RTL partner; Yosys's fsm pass recoded
three state machines to one-hot; and memory_dff copied ``cl_index``, ``read_half`` and ``read_pointer``
into the read ports of inferred tables (``u_header_builder._15066_`` and the like). Because the symbol
loop is one feedback loop, a few unpaired registers left almost all of it unproved. ORFS hands
``SYNTH_ARGS`` only to its flat synthesis, so the decoder is now synthesized flat with ``-nofsm
-nordff``, and the three registers get a reset. The outline is held at its RTL-freeze size.

The rebuilt decoder (run 18, RTL and flow of commit b31ec7a) passes rtl, gatesim, mutants,
DRC, LVS, equiv and timing:

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  rtl          7 of 8 items passed
            fail pending/*: nothing fails under the pending row dcmp_decoder:rtl: remove the row
            note: not a full proof: 39 of 13722 compare points rest on 20000 random cycles
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 93.135 ps (at most 60), u_header_builder.dist_limit[106]$_DFFE_PP_/CLK; 9 of 4438 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 18
   * - synthesized cells, flops
     - 25,012, 4,467
     - 23,802, 4,438
   * - placed cells, utilization
     - 25,168, 57.7%
     - 24,357, 57.1%
   * - setup at SS, hold at FF (ps)
     - +26.0, +3.8
     - +37.3, +5.6
   * - clock latency, skew, port skew (ps)
     - 291, 40, 10
     - 293, 50, 16
   * - clock-pin slew at TT (ps, limit 60)
     - 54.7
     - 93.1 on 9 pins
   * - router violations
     - 3
     - 3
   * - static IR drop (share 1%)
     - 1.115%
     - 1.115%
   * - power in the workload (mW)
     - 34.3
     - 34.2

The clock-pin slew is a new miss. The flat netlist changed the tree builder's clusters, and the nine pins
lie on one leaf of the header builder's ``dist_limit`` registers. The three M4 markers at SRAM output pins
and the IR drop are unchanged. Each stands in ``signoff/pending``.

A scripted ECO on the routed lane was tried to split its one slow clock leaf (69.0 ps) and two near
ones (55.9 and 55.0 ps): a second BUFx12f on the same input net took the far half of each leaf's sinks,
and global routing rerouted the 9 changed nets. Detailed routing of the routed database then did not
stay incremental. The first attempt stopped with signal 11 after 32 minutes at 12.7 GB, and the second
reported 612,307 violations at 60% of its first pass, on nets that had not changed:

::

    Completing 20% with 0 violations.
    Completing 30% with 379734 violations.
    Completing 60% with 612307 violations.

It was stopped and is not part of the flow, so the lane's slew miss stands (run 15).

A release run of ``make -j2 signoff THREADS=3`` from a clean checkout of commit b447c56 rebuilt both
partitions through detailed routing. Its lane ``route_unfilled.odb`` is byte for byte the one built stage
by stage on 7 threads. Its decoder route was stopped once the decoder's synthesis settings changed, and
its top could not have passed global routing at that commit, so the run went no further.
