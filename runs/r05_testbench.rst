5. Testbench on the RTL
-----------------------

The top-level testbench was first built against the whole engine once the lane and the top's protocol
units existed. Nine of the eleven runs passed at once, and the workload run printed
``FIGURE bytes_per_kcycle 1353`` against the required 1000 (the reference model had estimated 1134).
Three faults were found and fixed at their cause:

- ``+test=reset_axil`` and ``+test=reset_both`` failed because the AXI4-Lite slave passed a write on to
  the registers after the master had dropped its valids in an AXI4-Lite reset, while the slave's own
  reset was still in its synchronizer (``CTRL 0x00000005 after a write of 0x00000005 cut by an AXI4-Lite
  reset, was 0x00000003``). The slave now confirms the handshake from the valids sampled at the ready
  edge, and the interface states the rule.
- The bench expected ``irq`` 3 cycles after a packet's last beat; the registers update 4 cycles after it
  and ``irq`` one cycle later. The interface now bounds the status update at 4 cycles.
- The mutant check's first step, the bench on the RTL as Yosys reads it, stalled in every run
  (``no stream progress for 30000 cycles, input beat 14 of 1280``). The header builder wrote a table
  slot through a variable part-select, which Yosys turns into a shift by a negative offset and Verilator
  then reads as a shift by zero. The slot is now selected with constant indices.

With those fixes all eleven runs pass on the RTL (commit 8795180):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``+test=workload``
     - BENCH PASS, ``FIGURE bytes_per_kcycle 1352``
   * - blocks, short, zeroruns, chains, limits, backpressure, registers
     - BENCH PASS (chains: 3,588 deferrals, and a record that only lane 3 must defer)
   * - reset_core, reset_axil, reset_both
     - BENCH PASS

The mutant check passes its bars (run of ``.ci/run`` on commit 8795180). Its first draw left six
survivors; a record in the chains run that only lane 3 must defer now catches the one in the copy
engine's deferral choice. Of the five left, three change no output under any input (a bit of the input
buffer's room count that its compare never reads, a table-count reset that every path rewrites before
reading, and bit 11 of the length-1 limit, which is always 0 when read), and two change only the
STATUS.DEFER_MAX and DEFERRALS statistics, whose values at a given cycle the specification does not fix.

Not run yet: the bench on the synthesized and final netlists (gate simulation), and coverage.
