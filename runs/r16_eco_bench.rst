16. Revision B testbench
------------------------

Revision B's testbench is a patch, ``eco/bench.patch``, against revision A's ``tb/`` and
``designs/``. It touches no RTL file, so it applies before or after the lane's RTL patch, and revision
A's testbench and runs stay as they are. The patched copy has twelve runs, the most that sign-off
allows. The zero-run case moves into the run of case ``blocks``, and two runs are added.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it adds in revision B
   * - ``+test=workload``
     - fails below 1,000 bytes per 1,000 cycles, besides printing the figure
   * - ``+test=blocks``
     - streams case ``zeroruns`` after case ``blocks``
   * - ``+test=hold``
     - four records, one for each lane, that take the lane's deferred queue past 9 (20 deferrals each, 10
       of them forced), with every output byte, STATUS and DEFERRALS checked after each. Then a core
       reset alone while lane 2 holds 12 deferred copies, the reset values, the same record again and
       a clean record with exactly 0 deferrals
   * - ``+test=eco``
     - case ``eco`` under a stall limit of 5,000 cycles, STATUS polled through it, DEFERRALS nonzero,
       and at most one read in 8 showing a full queue in its first two records. Then a record in which
       a held lane's own read-modify-writes meet the other lanes' reads of its banks
   * - the other eight
     - unchanged

A hold shows at no port of the engine. Its rule, ``op_ready`` against it, the retried-op writer's
priority and the serve bound are lane signals, so they are checked by ``tb/dcmp_lane_eco_checker.sv``,
a module of assertions that an instance inside ``dcmp_lane`` connects to the signals below. The
testbench cannot bind it, because it may not reach inside the design.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Checker port
     - Lane signal
   * - ``clk``, ``reset_n``
     - ``clk``, ``reset_n`` (the lane's own reset copy)
   * - ``defer_count``, ``defer_hold``, ``op_ready``
     - the same names
   * - ``fifo_count``, ``op_in_valid``, ``decode_valid``
     - the same names, for revision A's ready
   * - ``retry_request``, ``retry_bank``, ``retry_granted``
     - ``writer_request[1]``, ``writer_index[1][1:0]``, ``writer_grant[1]``
   * - ``drain_request``, ``drain_bank``
     - ``drain_in_valid``, ``drain_in_index[1:0]``
   * - ``serve_valid``, ``serve_tag``, ``serve_rvalid``, ``serve_rtag``
     - the lane's pins of the same names

The checker rebuilds H from ``defer_count`` and requires ``defer_hold`` to equal it, ``op_ready`` to be
revision A's value with H low and 0 with H high, ``defer_count`` to move by at most one a cycle, the
retried-op writer to be granted in every cycle of a hold in which it requests a bank the drain does not
hold, and a serve request that stays in a hold to be answered within 3 + 2 + 3k cycles, where k counts
the requests outstanding when it arrived. k counts requests already granted as well, so the bound is
looser than the interface's.

Results
~~~~~~~

Both patches were applied to a copy as the ``eco-sources`` target does and the bench ran as
``signoff run signoff/dcmp_engine_b.toml --only design,bench -j 3`` with the twelve runs above:

::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 108 s
    figures: bench_bytes_per_kcycle=1352

The twelve runs took 15.6 s of simulation against the limit of 40 s. Revision B gives the same 1,352
bytes per 1,000 cycles as revision A on the workload. The lines that the new runs print:

::

    hold: lane 0, DEFER_MAX up to 12 (2 of 816 reads at 12), 20 deferrals
    lane 2 in a hold before the core reset: DEFER_MAX 12 at cycle 48545
    eco: record 0, DEFER_MAX up to 12 (4 of 394 reads at 12)
    eco: record 1, DEFER_MAX up to 11 (0 of 539 reads at 12)
    eco: DEFERRALS 1860
    eco: held writes in lane 1, DEFER_MAX up to 10, 20 deferrals

To see what the runs exercise inside the lane, the checker and a counter at each bank port were bound
into every lane for a separate build that is not part of the testbench. The checker raised nothing on
revision B. The core reset fell on lane 2 with H at 1 and a count of 12. The hold records gave each lane
2 holds, and the ``eco`` run 45 to 56 holds in each lane. Every one of the twelve runs takes some lane
into a hold, which is why the checker catches the threshold mutants below in all of them. A remote read and a dispatcher write met on one bank
during a hold in only one cycle of the whole ``eco`` run, and a retried write met a remote read in 10.

The same patched testbench on revision A's RTL passes every run but ``+test=eco``. In case ``eco``
revision A keeps a queue full in 181 of 394 and 271 of 539 reads of its first two records, against 4
and 0 in revision B. The full-queue share is not a bound from the interface, but it separates the
revisions widely on this case, and it is the only difference that the engine's ports show.

Hand-made mutants
~~~~~~~~~~~~~~~~~

Each mutant is one change to the patched lane, run with the testbench as delivered and again with the
checker bound in.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Testbench
     - Checker
   * - hold never released
     - caught by all 12 runs (``no stream progress``)
     - caught by all 12 runs
   * - hold entered at 8
     - caught by ``+test=hold`` (``STATUS.DEFER_MAX never reached 12``)
     - caught by all 12 runs
   * - hold released at 5
     - survives
     - caught by all 12 runs
   * - ``op_ready`` not gated by the hold
     - caught by ``+test=eco`` (``451 of 934 STATUS reads show a full deferred queue``)
     - caught by all 12 runs
   * - remote reads behind dispatcher writes in a hold
     - caught in ``+test=workload``, ``blocks`` and ``eco`` by the lane's own assertion ``lane serve
       request delayed with its bank free``
     - the same, and the checker's serve bound alone does not fire

The entry at 8 is caught at the ports only because the lane 2 record fills its queue when the hold
starts at 9 with three of the lane's ops in flight, and reaches 11 when it starts at 8.

Not run
~~~~~~~

The sign-off mutant draw (``--only mutants``) and coverage were not run on revision B. The checker is
not yet instantiated in the lane, so its rules run only in the bound build above. The meeting of a
remote read and a dispatcher write on one bank in a hold is reached in one cycle only.
