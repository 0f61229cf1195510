24. The bank order in B's lane checker, and the release run (run 43)
--------------------------------------------------------------------

Survivor 98
~~~~~~~~~~~

Sign-off's mutant check on revision B's lane (run 40, record 23) left mutant 98 alive on a line that
B changed: ``serve_request || retry_request`` in the dispatcher's grant of
``dcmp_lane_bank_arbiter.sv`` stuck at 1. In a hold, a dispatcher write at a bank with no other
request then waits until the hold ends. The bytes stay the same, so no check at the engine's ports can
see it, and B's lane checker checked only the retried-op writer's grant in a hold.

Better test. The lane checker (``rtl/dcmp_lane_eco_checker.sv`` in ``eco/lane_arbiter.patch``) now
takes every request at the bank ports with its bank and grant (dispatcher writes, remote reads and
retried-op writes, besides the drain reads it already had). Each cycle it compares each grant with the
grant that the order of the specification's section Bank ports in revision B gives, in both orders:
with the hold low and with it high. The rule replaces the retried-op writer's rule, which it contains.
The design is unchanged. The checker stays under ``ifndef SYNTHESIS``, and B's lane synthesized from
the new sources (``make eco-synth``) is the same netlist as before, apart from the build folder named
in the ``src`` attributes.

Runs with Verilator 5.046, the engine bench with B's sources, at -O0:

- all twelve runs of B's bench (workload, blocks, short, chains, limits, backpressure, registers,
  reset_core, reset_axil, reset_both, hold and eco): BENCH PASS, no assertion;
- three mutants made by hand on the arbiter's changed lines, each built and run with ``+test=hold`` and
  ``+test=eco``. Each passes the hold run and fails the eco run on the new rule:

::

    mutant 98, dispatcher grant with !(serve_request || retry_request) stuck at 1:
      dcmp_lane_eco_checker.sv:130: Assertion failed in dcmp_engine_tb.dut.u_lane1.u_eco_checker:
      lane dispatcher write at bank 1 granted 0, the bank order gives 1 (hold 1)
    remote-read grant with revision A's term in a hold (!dispatch_request):
      dcmp_lane_eco_checker.sv:133: Assertion failed in dcmp_engine_tb.dut.u_lane3.u_eco_checker:
      lane remote read at bank 1 granted 1, the bank order gives 0 (hold 1)
    retried-op grant with defer_hold stuck at 0:
      dcmp_lane_eco_checker.sv:136: Assertion failed in dcmp_engine_tb.dut.u_lane3.u_eco_checker:
      lane retried-op writer at bank 1 granted 0, the bank order gives 1 (hold 1)

Sign-off's bench and mutant check of ``dcmp_lane_b`` with the new checker (``signoff run
signoff/dcmp_lane_b.toml --only bench,mutants -j 2`` at ``2a420c8``, beside the release run) still lists
survivor 98:

::

    PASS  bench        15 of 15 items passed, 286 s
    PASS  mutants      2 of 2 items passed, 737 s
      note: survivor 98 (control): .../eco/src/rtl/dcmp_lane_bank_arbiter.sv:24: 'serve_request || retry_request'
        stuck at 1 in '!(serve_request || retry_request)', in the logic of g_bank[3].u_port.u_arbiter.dispatch_grant

The survivors are the same seven as in record 23 (3, 18, 29, 94, 98, 99 and 109). Sign-off's mutant
runs simulate the lane as Yosys reads it, flattened and without assertions
(``mutants/mutated.v``), so the checker, which drives nothing, is not in them, and none of the lane's
internal names is left for a bench-side checker to reach. Sign-off puts the mutant in one instance
only, bank 3 of lane 0. A probe (a copy of B's sources with the mutant on that instance alone, the
checker left out, not committed) counted no cycle in the hold and eco runs in which that port had a
dispatcher write, a hold and no other request, even with held writes in lane 0 added. The hold, eco,
workload and chains runs ended at the same microsecond with and without it, and the added records
took the same number of cycles; the other eight runs were not probed. The mutant changes only when such a write is made,
inside the lane, so no check at the ports of the lane or of the engine sees it.

``make eco-checker-bad-input`` now builds B's engine bench from two faulty copies of B's sources and
requires the lane checker to fail on each: the hold released at 5 entries (its hold rule, in the hold
run, as before) and survivor 98's fault in every arbiter (its bank-order rule, in the eco run). Run on
a build of its own, it gave:

::

    eco-checker-bad-input: the lane checker fails on fault hold_at_5 as it must
    [26556000] %Error: dcmp_lane_eco_checker.sv:130: Assertion failed in dcmp_engine_tb.dut.u_lane1.u_eco_checker:
      lane dispatcher write at bank 1 granted 0, the bank order gives 1 (hold 1)
    eco-checker-bad-input: the lane checker fails on fault dispatch_order as it must

The interface's paragraph on the order of bank accesses now says that the engine's ports show no order
and that the lane checker checks it inside the lane.
