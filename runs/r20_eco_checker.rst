20. Revision B's lane checker inside the lane
---------------------------------------------

The assertions of revision B's lane rules (record 16) now run in every simulation of B's lane or
engine. ``eco/lane_arbiter.patch`` creates ``rtl/dcmp_lane_eco_checker.sv``, the same module that
``eco/bench.patch`` used to add under ``tb/``, and instantiates it as ``u_eco_checker`` at the end of
``dcmp_lane``, connected as the table in record 16 gives. B's design lists,
``eco/dcmp_lane_b.json`` and ``eco/dcmp_engine_b.json``, name it among the RTL files, ahead of
``dcmp_lane.sv``, and the engine's bench list no longer does. ``make eco-sources`` is run as before.

The instance shares one ```ifndef SYNTHESIS`` region with the lane's own checks. ORFS reads the RTL with
``read_slang -D SYNTHESIS --ignore-assertions``, so the flow never sees the checker. The sign-off
tool's own Yosys reads (mutants, the RTL comparison) set only the design's defines, so they do see
the instance, which is why the module has to be in the design's file list. Once the assertions are
ignored, the checker drives nothing and Yosys removes it, and the design check accepts the
```ifndef`` because the region holds assertions.

Synthesis
~~~~~~~~~

``make eco-synth`` ran before and after the change in the same build folder. The second run
synthesized again, with the checker in the file list, and wrote the same netlist byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``build/eco/dcmp_lane/synth.v``
     - Before
     - After
   * - sha256
     - ``ecbaac61...25696f67``
     - the same
   * - standard cells
     - 24,136
     - 24,136
   * - flops
     - 5,175
     - 5,175
   * - cell area
     - 3,288.1 um2
     - 3,288.1 um2

``cmp`` finds no difference, and ``synth_stat.txt`` and the cell count log are equal as well.

Benches
~~~~~~~

Each run used ``-j 4``:

::

    signoff run signoff/dcmp_engine_b.toml --only design,bench --out build/signoff/b_bench
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 108 s
    figures: bench_bytes_per_kcycle=1352

    signoff run signoff/dcmp_lane_b.toml --only design --out build/signoff/b_lane_design
    PASS  design       14 of 14 items passed, 25 s

    signoff run signoff/dcmp_lane_b.toml --only bench --out build/signoff/b_lane_bench
    PASS  bench        14 of 14 items passed, 123 s
            note: tested through a level above, as dcmp_engine_tb.dut.u_lane0, dcmp_engine_tb.dut.u_lane1,
            dcmp_engine_tb.dut.u_lane2, dcmp_engine_tb.dut.u_lane3

    signoff run signoff/dcmp_engine.toml --only design,bench --out build/signoff/a_bench
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        15 of 15 items passed, 87 s
    figures: bench_bytes_per_kcycle=1352

The checker raised nothing in the twelve runs of B's engine or the eleven of B's lane, and the runs
print the same lines as in record 16. Revision A is not touched by the change.

A planted fault
~~~~~~~~~~~~~~~

``make eco-checker-bad-input`` copies B's sources, sets ``DEFER_HOLD_LEAVE`` to ``DEFER_DEPTH / 2 - 1``
(the hold is released at 5 entries in place of 6), builds the engine bench from the copy with
Verilator and the kit's clock-gate model, and runs ``+test=hold``. The target fails unless the
checker's hold rule fires. It took 97 s, almost all of it the build:

::

    [9916000] %Error: dcmp_lane_eco_checker.sv:98: Assertion failed in dcmp_engine_tb.dut.u_lane0.u_eco_checker: lane hold is 1, 0 from defer_count
    eco-checker-bad-input: the lane checker fails on the hold released at 5 as it must

The same build of B's sources without the fault passes ``+test=hold`` and ``+test=eco`` with the
figures of the sign-off bench (``eco: DEFERRALS 1860``), so the kit's clock-gate model stands in for the
one that sign-off writes from Liberty.

Mutants
~~~~~~~

The sign-off mutant check cannot be aimed at B's changed lines. Its only settings are
``[[mutants.keep]]``, which leaves whole modules out, and ``--seed``, which draws again over all
modules. We ran the default draw on B's top,
``signoff run signoff/dcmp_engine_b.toml --only mutants -j 3 --out build/signoff/b_mutants``:

::

    PASS  mutants      2 of 2 items passed, 812 s
    all:     28 of 30 caught (0 others proved equivalent)
    control: 19 of 20 caught (3 others proved equivalent, 1 set aside)

A second draw with ``--seed 2`` (``-j 4``, 697 s) passed with 26 of 30 and 19 of 20 caught (4 proved
equivalent). In neither draw does a mutant lie on a line that revision B changed. The nearest are a
retried write's ``retry_grant`` stuck at 0 where the arbiter forms its write strobe, a line that both
revisions share, and ``writer_index[1][1:0] == 2'(b)`` inverted in the retry request. Both were caught.

Every survivor lies in logic that revision A has as well:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Draw
     - Place
     - Change
   * - default
     - ``dcmp_lane_op_queue.sv:88``
     - ``ring_push`` stuck at 1 in the clock-gate enable of a deferred queue entry
   * - default
     - ``dcmp_input_port.sv:101``
     - bit 1 of ``committed`` inverted in the room compare
   * - default
     - ``dcmp_header_builder.sv:564``
     - select bit 11 of the ``lit_limit`` write inverted
   * - seed 2
     - ``dcmp_axil_slave.sv:93``
     - ``awvalid_q`` stuck at 1 in ``take_read``
   * - seed 2
     - ``dcmp_lane_report.sv:32``
     - bit 4 of ``least_written`` inverted
   * - seed 2
     - ``dcmp_clock_gate.sv:12``
     - ``~rst_n`` stuck at 0 in an op FIFO entry's clock gate
   * - seed 2
     - ``dcmp_decoder_input_fifo.sv:46``
     - bit 1 of the zero byte inverted in the keep mask
   * - seed 2
     - ``dcmp_lane_op_queue.sv:88``
     - ``ring_push`` stuck at 1 in an op FIFO entry's clock-gate enable

Note that a mutant is simulated on the RTL as Yosys reads it, without assertions, so neither the
checker nor the lane's own checks can catch one. The design that the mutant runs use has no trace of
the checker. A mutant on the changed lines is therefore caught only at the engine's ports, and the
hold released at 5 would survive there, as record 16 found by hand.

Not run
~~~~~~~

Coverage and the lock check were not run on revision B. B's lane sign-off beyond ``design`` and
``bench`` needs its ECO layout, which this build folder does not hold. The planted fault runs
``+test=hold`` alone, and no port-level test yet catches the hold released at 5.
