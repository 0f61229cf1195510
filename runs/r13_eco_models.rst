13. Revision B in the protocol models
-------------------------------------

Revision B of the lane's bank-port arbiter (Specification, section Functional ECO) was model-checked
before its RTL patch. Both Murphi models take it behind the constant ``ECO``, so revision A's models
and its fifteen planted faults run unchanged and give the same state counts as before. ``make model``
ran every model of both revisions and every planted fault with rumur v2025.02.02-1 on two threads, its C
compiled with ``-O2 -mcx16``, each run limited to 300 s. The revision-B rules were added at commit
8504a6a.

The lane model of revision B has a deferred queue of 4 that holds off ``op_ready`` from a count of 3 and
releases it at 2, the same three quarters and one half as 9 and 6 at the real depth of 12. The rest is
revision A's size. Its environment rebuilds the hold from the ``defer_count`` pin, checks ``op_ready``
against it in every cycle, and fails a serve request that waits more than two cycles for its bank during
a hold. The message model keeps its queue of 2, so the hold starts at a full queue and ends at 1, and it
gains a record of six ops in which lane 1 defers two copies of its last granule while lane 0 reads lane
1's banks and the dispatcher holds the third op for lane 1. A cover in each model requires that meeting
to be reached, and rumur fails a cover that is never hit.

.. list-table:: Models
   :header-rows: 1
   :widths: 28 14 20 14 24

   * - Model
     - Revision
     - States
     - Time (s)
     - Result
   * - ``messages``
     - A
     - 200,283
     - 42
     - pass
   * - ``lane_pipeline``
     - A
     - 2,583,514
     - 152
     - pass
   * - ``messages_b``
     - B
     - 368,372
     - 95
     - pass
   * - ``lane_pipeline_b``
     - B
     - 2,910,718
     - 197
     - pass

.. list-table:: Planted faults of revision B
   :header-rows: 1
   :widths: 34 36 16 14

   * - Fault
     - Caught by
     - States
     - Time (s)
   * - hold never released (messages)
     - deadlock
     - 335,767
     - 42
   * - hold stops the lane's retries (messages)
     - deadlock
     - 34,745
     - 4
   * - hold never released (lane)
     - op_ready does not follow the hold
     - 784,796
     - 42
   * - hold entered at 2, not 3
     - op_ready does not follow the hold
     - 116,252
     - 5
   * - hold released at 1, not 2
     - op_ready does not follow the hold
     - 796,641
     - 43
   * - ``op_ready`` a cycle behind the hold
     - op_ready does not follow the hold
     - 542,586
     - 27
   * - serve request behind dispatcher writes in the hold
     - remote read waits too long behind deferred copies
     - 2,643,858
     - 172
   * - deferred writes not first in the hold
     - deferred write waits during the hold
     - 1,971,003
     - 109
   * - serve request masked in the hold
     - remote read waits too long behind deferred copies
     - 781,784
     - 37

Revision A's models give the same state counts as before the change, 200,283 and 2,583,514, and its
fifteen faults were caught as before (lines of the run below). The whole ``make model`` took 42 minutes
of wall time, most of it in compiling the generated C. The longest single run was the revision-B lane
model at 197 s, within the limit of 300 s but with less margin than revision A's 152 s.

::

   messages: PASS (200283 states, 890748 rules fired, 42 s)
   lane_pipeline: PASS (2583514 states, 11457610 rules fired, 152 s)
   messages_f_not_cleared: planted fault caught as expected (invariant "every byte below F is final" failed, 6141 states, 17839 rules fired, 0 s)
   messages_no_first_op_hold: planted fault caught as expected (invariant "every byte below F is final" failed, 52023 states, 191638 rules fired, 5 s)
   messages_drain_on_empty_lanes: planted fault caught as expected (drained byte differs from the reference, 77 states, 84 rules fired, 0 s)
   messages_retry_behind_fifo: planted fault caught as expected (deadlock, 20674 states, 67059 rules fired, 3 s)
   messages_no_rmw_interlock: planted fault caught as expected (two read-modify-writes of one word in flight, 31634 states, 109427 rules fired, 3 s)
   messages_shared_response_port: planted fault caught as expected (two read responses collide at one requester port, 44120 states, 161692 rules fired, 5 s)
   messages_short_frontier_delay: planted fault caught as expected (invariant "every byte below F is final" failed, 20 states, 11 rules fired, 0 s)
   messages_no_drain_wait: planted fault caught as expected (drained byte belongs to another record, 14454 states, 45517 rules fired, 2 s)
   lane_retry_behind_fifo: planted fault caught as expected (retry held up by the FIFO head, 144626 states, 475713 rules fired, 8 s)
   lane_no_rmw_interlock: planted fault caught as expected (two read-modify-writes of one word in flight, 974577 states, 3723972 rules fired, 55 s)
   lane_short_serve_queue: planted fault caught as expected (serve queue overflow, 41734 states, 117270 rules fired, 2 s)
   lane_late_ready: planted fault caught as expected (op FIFO overflow, 681330 states, 2472467 rules fired, 35 s)
   lane_short_report_cover: planted fault caught as expected (drain read while the lane holds an op, 7500 states, 12767 rules fired, 0 s)
   lane_late_frontier_clear: planted fault caught as expected (copy starts on a frontier that is not this record's, 804 states, 1493 rules fired, 0 s)
   lane_ready_without_decode: planted fault caught as expected (op FIFO overflow, 1981698 states, 8046225 rules fired, 104 s)
   models: PASS

No counterexample was found in either model as written. Each planted fault's trace calls for a test of
the patched lane, and these are the tests the revision-B testbench needs:

* Hold never released (message model). In a record where lane 1 defers two copies of granule 1 and both
  retries complete, the dispatcher stays stopped at the op for granule 3. The engine stalls, so any
  record that takes a lane past 9 and has further ops for it catches this. The ``eco`` case does, and
  a stall timeout is the check.
* Hold that stops retries (message model). The same record deadlocks with the queue full. The ``eco``
  case and the stall timeout cover it too.
* Hold never released, entered a count early, released a count late, ``op_ready`` a cycle late (lane
  model). The output bytes are right in every one of them, so only a check at the lane's pins finds
  them. The testbench must rebuild H from each lane's ``defer_count`` and check ``op_ready`` in every
  cycle: low in the cycle after the count first shows 9, still revision A's value while the count
  stays at 8, and back to revision A's value in the cycle after the count first shows 6.
* Serve request behind dispatcher writes, or masked during the hold (lane model). In the first trace a
  serve request waits at bank 0 during a hold while the retried-op writer does a read-modify-write of
  granule 0 and the dispatcher-path writer then writes granule 2, on the same bank, ahead of it. The testbench must time each
  ``serve_valid`` to its ``serve_rvalid`` at a held lane against 3 + 2 + 3k cycles (Interface, section
  dcmp_lane in revision B). A stall timeout would miss the first fault, because the read is served in
  the end.
* Deferred writes not first (lane model). This is visible only inside the lane, as an assertion that
  the retried-op writer is granted in every cycle of a hold in which it requests a bank.

The ``eco`` case (``tests/cases/eco``, from ``model/gen_cases.py``) holds four records that the
reference model, at depth 12 in revision B, takes into 88, 126, 26 and 3 holds. It is not yet in the
testbench's list of runs, and the pin checks above are not written.

Left out and not checked: the revision-B order at real sizes (9 and 6 of 12, eight serve requests)
and the bound of 23 cycles for the eighth queued serve request, which the lane model sees only with at
most two serve requests; bank order in the message model, which explores every order; the registers
between the lane's ``op_ready`` and the dispatcher, since the message model's hold register follows
the count after any delay; and a full queue in revision B with a copy waiting behind it, which the
lane model cannot reach at its size and which revision A's run covers. The reference model shows the
hold but has no bank ports. No RTL of revision B exists yet, so nothing here has been simulated.
