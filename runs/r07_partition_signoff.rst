7. Partition sign-off
---------------------

``signoff run`` was run on the final lane and decoder (runs 11 and 12), both modes, every corner.
Timing, DRC, LVS, equivalence of the synthesized and final netlists, crossings, the grid and the
electrical checks pass at both levels. The figures are from the runs' ``report.json``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Decoder
   * - setup slack, func, SS (ps)
     - +33.5
     - +26.0
   * - hold slack, FF (ps)
     - +6.5
     - +3.8
   * - clock latency, skew, port skew (ps)
     - 250, 38, 24
     - 291, 40, 10
   * - clock-pin slew at TT (ps, limit 60)
     - 69.0
     - 54.7
   * - placed cells, cell area (um2)
     - 26,122, 4,010
     - 25,168, 3,635
   * - utilization
     - 58.4%
     - 57.7%
   * - router violations, DRC markers
     - 0, 0
     - 3, 0
   * - static IR drop (share 1%)
     - 0.71%
     - 1.12%
   * - power in the workload (mW)
     - 22.1
     - 34.3
   * - mutants caught
     - 90% (control 85%)
     - 83.3% (control 85%)

Gate-level simulation fails at both levels in the same way. The partition's netlist is simulated inside
the engine's testbench, from three random starts and from all ones, and the top's drain asserts in the
first cycle:

::

    [1000] %Error: dcmp_drain.sv:108: Assertion failed in dcmp_engine_tb.dut.u_drain: drain started while busy

At that point the top's core reset synchronizer still holds its random start value, so the assertion
judges the drain before reset has acted. The design itself is not shown wrong by this, but the
assertions of the top must be held off until reset has reached them. The decoder's RTL-to-netlist
comparison reports 2,338 of 4,387 registers and 50 of 448 SRAM inputs as different, although the
comparison of the synthesized and final netlists passes and the lane's RTL comparison passes; its cause
is not known yet. The other misses are the lane's clock-pin slew on 4 of 5,174 pins, three M4 spacing
markers at decoder SRAM output pins, the decoder's IR drop, and five decoder mutants that survive (four
in the header builder, one in the decoder's busy flag). Each stands in ``signoff/pending``.

The scan shift simulation passed on both final netlists (every chain, 1,104 to 1,299 flops). The
project's target script passed every check but the cell count and the chain length on both. The
whole-sign-off DRC of the decoder counted 11,116 markers of the kind that stock blocks also show and
none beyond them.
