15. Revision B's RTL
--------------------

Revision B (Specification, section Functional ECO) is kept as one patch, ``eco/lane_arbiter.patch``,
against revision A's ``rtl/``. ``make eco-sources`` copies ``rtl/``, ``tb/``, ``tests/`` and
``designs/`` to ``build/eco/src/`` and applies every ``eco/*.patch`` there in name order, with no fuzz.
A hunk that fails stops the target. Revision A's files are not touched, so make still rebuilds its
database from them.

The patch changes three lane files and adds 24 lines against 6 removed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``dcmp_lane.sv``
     - ``DEFER_HOLD_ENTER`` = 9 and ``DEFER_HOLD_LEAVE`` = 6 at depth 12, the ``defer_hold`` flop
       beside ``op_ready`` with the same reset, the gate ``!defer_hold_next`` at the ``op_ready`` flop's
       input, ``defer_hold`` to each bank port, and the serve check's blocker
   * - ``dcmp_lane_bank_port.sv``
     - ``defer_hold`` passed through to the arbiter
   * - ``dcmp_lane_bank_arbiter.sv``
     - the three grant equations select the second order while ``defer_hold`` is 1

The thresholds live in the lane and not in ``dcmp_pkg``, so every file that the decoder and the top
read is the same in both revisions. The SRAM enable, the write strobe, the address AND-OR and the write
data select are unchanged, because the grants stay one-hot in both orders. The lane check "serve
request delayed with its bank free" now counts as blocker the drain, or the retried-op writer while
``defer_hold`` is 1, or the dispatcher-path writer while it is 0 (design review of the functional ECO,
row E2). The check is not synthesized, so the fix adds no cell.

Revision B's sign-off configurations, ``signoff/dcmp_lane_b.toml`` and ``signoff/dcmp_engine_b.toml``,
include revision A's locked limits and read ``eco/dcmp_lane_b.json`` and ``eco/dcmp_engine_b.json``,
whose files lie in ``build/eco/src/``. They carry the SRAM models and nothing else yet. The netlist,
layout and ``[frozen]`` table come with the physical ECO.

Results
~~~~~~~

The runs used the patch of commit ``55b0a79`` after ``make eco-sources``, the engine's with ``-j 3``:

::

    signoff run signoff/dcmp_engine_b.toml --only design,bench
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 82 s
    figures: bench_bytes_per_kcycle=1352

    signoff run signoff/dcmp_lane_b.toml --only design
    PASS  design       14 of 14 items passed, 8 s

    signoff run signoff/dcmp_engine.toml --only design,bench
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 74 s
    figures: bench_bytes_per_kcycle=1352

Revision A's bench passes on revision B's RTL unchanged. The workload gives the same bytes in 89,415
cycles against 89,431 in revision A.

The committed bench has no revision-B run yet, so we compiled an uncommitted copy of it that runs the
``eco`` case and counts, in every lane, the cycles of each kind below. No assertion fired and every run
ended with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run (revision B)
     - Holds (lanes 0 to 3)
     - Cycles held
     - ``op_ready`` high in a hold
     - Revision A's serve check would fire
   * - ``eco``
     - 49, 44, 57, 54
     - 2,659, 2,502, 3,082, 2,719
     - 0
     - 10
   * - ``chains``
     - 76, 75, 76, 70
     - 3,793, 3,597, 3,423, 3,213
     - 0
     - 12
   * - ``workload``
     - 1, 5, 2, 0
     - 18, 295, 125, 0
     - 0
     - 1

In a hold, no cycle of these three runs had the retried-op writer and the dispatcher-path writer
requesting one bank together, and only one (in ``workload``) had a remote read and a dispatcher write
meet. The second order is thus barely exercised where it decides something.

Size
~~~~

These are pre-layout estimates. The ECO itself is made on the routed lane, where the count of added and
moved cells is measured.

.. list-table::
   :header-rows: 1

   * - Synthesis of the lane
     - Revision A
     - Revision B
     - Change
   * - project flow (``make synth-dcmp_lane`` on a copy), standard cells
     - 24,262
     - 24,136
     - -126
   * - the same, flops
     - 5,174
     - 5,175
     - +1 (``defer_hold``)
   * - Yosys ``read_slang``, flat, mapped to ASAP7 RVT at SS
     - 17,668
     - 17,685
     - +17
   * - one bank arbiter alone, the same mapping
     - 10
     - 13
     - +3

The project flow resynthesizes the whole lane, and modules that the patch does not touch move by up to
167 cells (the op FIFO), so its -126 is noise. The flat Yosys run gives +17 cells, +3 in each of the four
arbiters and 5 for the hold flop, its compare and the ``op_ready`` gate. If every arbiter's grant logic
is replaced whole, the ECO adds about 4 x 13 + 5 = 57 cells before timing repair, against the specification's
budget of 250 added or moved. Every register of revision A keeps its name in revision B's netlist, and
the one new flop is ``defer_hold``.

Not run
~~~~~~~

The physical ECO on the routed lane, equivalence, the frozen check, gate-level simulation, coverage and
mutants on revision B, and the lock check with the new configurations were not run. Revision B has no
bench run of its own yet, and its checks of H against ``defer_count``, ``op_ready`` against H and the
serve latency bound are not in the committed bench.
