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

The release run (run 43)
~~~~~~~~~~~~~~~~~~~~~~~~

``make release -j2 THREADS=7`` from a clean clone of ``2a420c8`` with an empty ``build/``, started at
11:28. The first two job slots went to the lane's and the decoder's stages, as the new order of
``make signoff`` puts every level's layout first. Stage times (``logs/*.time``):

::

    lane     synth 130 s, floorplan 18, pdn 49, scan 18, place 238, cts 48, chains 12, repair 84,
             grt 147, route 4,866 s (11.6 GB), eco: one mend round, stopped after its first attempt
    decoder  synth 159 s, floorplan 18, pdn 45, scan 15, place 277, cts 42, chains 18, repair 83,
             grt 204, route 3,809 s (11.5 GB), eco 2,640 s (12.8 GB, one mend round, met), final 31,
             gds 14, three views 41 s each
    top      synth 108 s

The decoder's scan shift (4 chains of 1,109 and 1,110 flops) and the four-state checks of the decoder
and the engine passed. Its sign-off did not run:

::

    signoff run signoff/dcmp_decoder.toml --release --record -j 7 --out build/signoff/dcmp_decoder
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and cannot write it. Every sign-off of
that run would have stopped the same way, so the run could no longer be a release. It was stopped at
14:07, while the lane's mend was in its second attempt. ``make release`` now passes ``--release``
alone (``826c582``); the record is written by ``make signoff SIGNOFF_FLAGS=--record``, a run of its
own. The combination should have been tried with a short ``--only`` run before the release started.

What the run showed about time. Both partitions needed a mend round, and a mend round is a detailed
route of the whole partition: 44 minutes for the decoder, and the lane's first attempt stopped and
ran again. With the two routes beside each other at 7 threads, the partitions would have taken about 2.5 hours to
their final views without the lane's retry, and the top's stages and both top sign-offs would have
followed. The release as committed at ``2a420c8`` does not fit in a working day. The causes of the
three mend rounds (both partitions here, and the top's in runs 31 and 41) were read on run 43's
databases:

- Lane: timing met on the extraction (setup +48.3 ps, hold +6.05 ps against the stage's 6 ps), and
  two clock leaves read 51 um wide, so the ECO stage split them. Each is a defer-queue entry's leaf
  whose five flops lie within 8 x 12 um, with the tree builder's dummy load (``clkload252``,
  ``clkload229``) beside the leaf buffer 30 um away. The leaves were already that wide in the tree
  stage's database; the leaf-width check counted the dummy load as a sink, and the check for a leaf
  buffer far from its flops took the dummy load into the flops' box and so left the buffer where it
  was.
- Decoder: hold -1.8 ps at ``token_ready_q/D`` (the input whose port delay counts from the register
  nearest the mean clock arrival, picked when the SDC is read: the repair and global-route stages
  read it without parasitics, the ECO stage and sign-off with them) and -0.9 ps at
  ``u_header_builder.lit_base[13]/SI``; the global-route stage had read +10.1 ps at ``token_ready_q``.
- Top (run 31's route, runs 41 and 34): six clock wires over the ECO stage's lengths, two of them
  feeding the west strip over 203 and 233 um, and hold -15 ps at FF.

Changes (``5f51a2a``, ``1da076d``, ``a883d3d``):

- the leaf-width check and the far-leaf move leave out the tree builder's dummy loads, and a leaf
  buffer moved back to its flops takes its dummy loads along (``flow/common.tcl``, ``flow/cts.tcl``);
- the repair and global-route stages read the constraints again once they have parasitics. A second
  ``read_sdc`` in a session with parasitics stopped openroad with a segmentation fault in
  ``set_load`` on the ports, so the second reading leaves out the driving cells and loads, which stay
  from the first;
- the top's long clock wires get their repeaters in the repair stage, before its hold repair and
  again after its design repair, with the ECO stage's lengths and passes (the procedures moved to
  ``flow/common.tcl``, where the mend uses them too). On run 31's chains database the repair stage
  found the same six wires and left none (setup +12.8 ps, hold +13.3 ps on placement parasitics,
  1,485 hold buffers);
- a global-route hold margin of 20 ps for the partitions was tried and taken back: it added 4,007
  hold buffers in the lane and 2,890 in the decoder (161 and 141 at 10 ps) and left the decoder's
  setup at +5.3 ps.

Runs 44 to 46: the changes routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 44 is the lane and run 45 the decoder, each from run 43's placed database through the tree,
chain, repair, global-route and route stages of ``a883d3d`` at 5 threads, beside each other and beside
run 46. Run 46 is the top from run 31's chain database (the development build's, with the views of
runs 29 and 35) through the repair, global-route and route stages of the same commit at 5 threads.
Each route was then measured as the ECO stage measures it (extraction, both corners, the constraints
after the parasitics), by a script outside the repository, so that no mend round started.

Decoder (run 45): the tree stage moved 2 leaf buffers back to their flops. The global-route stage
inserted 115 hold buffers (141 in run 43) and ended at setup +8.9 ps and hold +9.3 ps on its estimate.
The route took 4,898 s at 5 threads and ended with 0 violations. The measure:

::

    measure: setup 25.06 ps, hold 4.62 ps, 0 slew violations
    measure: 0 clock leaves wider than 50 um
    u_input_fifo.u_fifo.g_entry[9].entry[51]$_DFF_P_/SI   4.62 (MET)
    u_header_builder.cl_sorted[5][1]$_DFFE_PP_/SI         6.75 (MET)
    u_header_builder.lit_base[13]$_DFFE_PP_/SI            7.50 (MET)

``token_ready_q/D`` is no longer among the worst hold endpoints (run 43: -1.8 ps). One scan link is
1.4 ps under the partitions' 6 ps target, so the ECO stage would still start a mend round on this
route. The scan links lose up to 12 ps of hold between the global-route estimate and the extraction,
and a 20 ps margin at global route costs thousands of hold buffers (above); a margin between the two,
or a margin on the scan links alone, has not been tried.

Top (run 46): the repair stage put repeaters on the six long clock wires and left none (above), then
inserted 1,485 hold buffers; the global-route stage ended at setup +29.8 ps and hold -2.4 ps on its
estimate (it repairs no hold at the top). The route took 7,185 s at 5 threads, beside runs 44 and 45,
and ended with 0 violations. The measure, against run 31's route as the ECO stage measured it in
run 41:

::

    run 46   measure: setup 47.75 ps, hold -5.34 ps, 1 slew violations; 0 long clock wires
    run 31   eco: worst setup 11.3 ps, worst hold -15.0 ps, 2 slew violations; 6 long clock wires
    run 46   u_drain/u_buffer/g_entry[0].entry[76]$_DFF_P_/SI     -5.34 (VIOLATED)
             u_input_port/u_buffer.g_entry[0].entry[59]$_DFF_P_/D -1.65 (VIOLATED)
             u_input_port/u_buffer.g_entry[0].entry[58]$_DFF_P_/D -1.04 (VIOLATED)
             u_drain/u_buffer/g_entry[0].entry[126]$_DFF_P_/SI    -0.30 (VIOLATED)

No clock wire is too long any more, setup gained 36 ps and the worst hold 10 ps, but the top's ECO
stage would still start a mend round for four hold endpoints, all in the first entry of the drain
buffer and of the input port, and one slew. Those entries' clock gates are the loads of two of the
six repeated wires. The global-route stage, which repairs no hold at the top, already read -2.4 ps,
and the extraction -5.3 ps. Why the repair stage's 15 ps hold margin on placement parasitics did not
carry these endpoints through has not been read yet, nor which net misses the slew limit.

Lane (run 44): the tree stage moved 28 leaf buffers back to their flops (7 in run 43) and no leaf was
wider than 50 um after the tree or the global route (two in run 43). The global-route stage inserted
151 hold buffers (161 in run 43). The route took 7,072 s at 5 threads and ended with 0 violations. The
measure:

::

    measure: setup 49.85 ps, hold 6.66 ps, 0 slew violations
    measure: 0 clock leaves wider than 50 um
    u_defer_queue/g_entry[7].stored[140]$_DFF_P_/SI   6.66 (MET)

Every target of the ECO stage is met, so the lane would go from its route to its final stage with no
mend round.

So after these changes the lane needs no mend round, and the decoder (one scan link, 1.4 ps under its
target) and the top (four first-entry hold endpoints and one slew) still do. Runs 44 to 46 are
development runs outside ``make``; their databases are not signed off.

The routed top of run 46, lane of run 44 and decoder of run 45 (the route stage's pictures), and run
43's final decoder (the final stage's picture), each scaled to 30% with ImageMagick's ``convert
-resize 30%``:

.. image:: img/dcmp_engine_run46_route.png

.. image:: img/dcmp_lane_run44_route.png

.. image:: img/dcmp_decoder_run45_route.png

.. image:: img/dcmp_decoder_run43_final.png
