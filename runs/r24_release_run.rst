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

Not run yet: sign-off's own bench and mutant check of ``dcmp_lane_b`` and ``dcmp_engine_b`` with the new
checker. The interface's paragraph on the order of bank accesses now says that the engine's ports show
no order and that the lane checker checks it inside the lane.
