23. Revision B's lane closed in place, and the top's ECO stage in one round (runs 40 and 41)
-------------------------------------------------------------------------------------------

Run 39 left revision B's lane 11.3 ps short of setup at SS on 15 endpoints into the SRAMs' write data
(record 21). The top's ECO stage as committed had never run from a route made by the flow: run 37 is
run 34 after four mend rounds run by hand, two of them with older code. This record covers a new B
lane (run 40) and the top's ECO stage from run 31's route (run 41).

Revision B's lane (run 40)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. Run 39's sizing read +11.4 ps at SS on the placement estimate. Legalizing the same edit read
-3.1 ps, and the extraction read -11.3 ps. The sizing had timed the new cells and buffers where the
repair put them, and the legalizer then moved them, so 14.5 ps of the gap came from legalization.

Fix in ``eco/lane_eco.tcl`` (commit ``f88af90``). The repair now aims 25 ps above zero. After it, up to
three passes legalize the new and resized cells, as ``eco_end`` does (its legalization is now the
procedure ``eco_legalize`` in ``flow/common.tcl``, unchanged). Each pass times the legalized edit again
and repairs the paths still under the margin. The loop stops once the legalized estimate is 10 ps
above zero, which covers run 39's 8.2 ps from the legalized estimate to the extraction. ``make
eco-lane`` also runs the ECO again when the detailed route stops on DRT-1231. The second run routes
the net of the pin that the router names. Three runs at most.

The placed edit (``make eco-lane ECO_ROUTE=0 THREADS=4``) read:

::

    eco: after the first repair, setup 25.7 ps at slow
    eco: legalized, pass 1: setup -3.1 ps at slow
    eco: cells of A freed on the paths under the margin: 11
    eco: legalized, pass 2: setup 21.7 ps at slow
    eco: sizing resized 44 new cells and 49 of A and added 58 buffers
    eco: added 214 resized 49 moved 0 removed 155; 1556 cells beside them; 2464 nets routed again

The 11 freed cells were the wrong ones. A path's pins run from the endpoint back to the clock source,
so the walk took the startpoint's clock path and never reached the data path. None of the 11 was
resized, so the second pass gained only from its six new buffers and the legalized positions. The
walk is now ``eco/paths.tcl``, which goes from the endpoint to the first register, macro or port
(commit ``675866a``). A make from the committed tree therefore frees other cells of A than run 40
did. That version has not been run.

``make eco-lane THREADS=8`` at ``f88af90`` (run 40) stopped once on DRT-1231 at
``u_op_fifo/head_data[24]$_DFF_P_/D``, the same pin as run 38. It ran again with that pin's net routed
again and finished in 66 minutes (14.0 GB). The extraction read:

::

    slow     setup    -14.1 ps  hold   27.4 ps  setup TNS      -14.1 ps
    fast     setup    350.3 ps  hold    4.8 ps  setup TNS        0.0 ps

The one failing endpoint is run 39's worst path, unchanged. It ends in A's own ``_09878_``, an
OAI21x1 driving ``wd_in[16]`` of bank 2 through 15.8 fF at 257 ps slew and 169 ps delay. That cell
drives a wire of A that the ECO does not reroute. The placement estimate reads that wire far lighter
than its extraction, so no repair on the estimate saw this path under the margin.

Fix: ``eco/lane_vt.tcl`` (commit ``675866a``), which ``make eco-lane`` now runs after the route in a
session of its own on the extraction. It walks the worst path from the endpoint back and gives a cell
the LVT master of its own size. That master has the same footprint and pins, so no cell moves, no
wire changes and the extraction stays valid. A swap that takes hold at FF under 3 ps (or under the
value before it) is undone. On run 40 it made two swaps:

::

    eco_vt: _09878_ OAI21x1_ASAP7_75t_R to LVT, setup 2.9 ps at slow, hold 4.8 ps at fast
    eco_vt: _09412_ OAI21x1_ASAP7_75t_R to LVT, setup 4.9 ps at slow, hold 4.8 ps at fast

Its first version took no cell, because its walk had the same fault as above. Run 40 is run 40's route
with these two swaps. The database, DEF and netlist were written again and the GDS streamed again.
``make eco-budget``, ``eco-timing`` and ``eco-check`` then gave:

::

    lane_budget: added and moved 214 of 250: PASS       (moved 0, resized 51, removed 155)
    slow     setup      4.9 ps  hold   27.4 ps  setup TNS        0.0 ps
    typical  setup    298.3 ps  hold   15.2 ps  setup TNS        0.0 ps
    fast     setup    350.3 ps  hold    4.8 ps  setup TNS        0.0 ps
    scan_tb: 4 passed, 0 failed
    compare_tb: 20000 cycles, 8888 with defer_hold set, 0 differences

B's lane sign-off on run 40 (``signoff run signoff/dcmp_lane_b.toml -j 7``) passed every item but two.
Those were the pending rows for its slack and record, which no longer failed. The mutant check passed,
with one survivor on B's own lines: mutant 108, ``defer_hold_next`` stuck at 0, in ``dcmp_lane.sv``.
B's lane bench ran revision A's eleven runs, and none of them caught it. The bench now runs B's
``hold`` and ``eco`` runs as well (commit ``ffd80f7``). The whole sign-off then ran again with ``--record`` at ``2a2010f``. Sign-off allows twelve runs per
bench, so B's lane now runs the same twelve as B's engine bench: the zero-runs run is out, and the hold
and ECO runs are in. It read:

::

    SIGNOFF PASS dcmp_lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.004907 ns, g_writer[1].u_writer.index[1]$_DFFE_PP_/QN to g_bank[2].u_port.u_sram/u_macro/wd_in[51]
    hold/func/SS  pass 0.027373 ns; hold at FF 4.8 ps (runs/signoff.csv: hold_slack_ns 0.00482)
    drop/VDD 0.33471 %, drop/VSS 0.39171 % (at most 1); DRC 258 rules pass; LVS 0 shorts, 0 of 26548 nets open
    frozen: pins, pin_order, outline, placement, clock_tree 0 changes; eco_cells 214 (at most 250)
    mutants 27 of 30 and 16 of 20 caught; coverage 301 of 301 lines, 127 of 127 branches

Mutant 108 is now caught. The survivors are 3, 18, 29, 94, 98, 99 and 109. Six of them are in code
that revision A has as well (the writers, the serve queue, the report and a reset). Survivor 98 is on
a line that B changed, ``dcmp_lane_bank_arbiter.sv:24``: with ``serve_request || retry_request`` stuck
at 1, a dispatcher write waits out the whole hold at a bank with no remote or deferred request. That
changes when the write happens but not the bytes, and no run checks that cycle. A better test is not
yet written. It would be a rule in B's lane checker that such a write is granted in the cycle it is
requested. The figures are in ``runs/signoff.csv`` as ``dcmp_lane_b``.

The ECO's layout (``runs/img/dcmp_lane_b_eco.png``, the ECO script's picture before extraction,
scaled to 30% with ImageMagick's ``convert -resize 30%``):

.. image:: img/dcmp_lane_b_eco.png

Revision B's top
~~~~~~~~~~~~~~~~

Run 42 is B's top: ``make eco-top`` wrote B's lane views from run 40 (its LEF is byte-identical to A's) and streamed the
top's GDS again around B's lane, in run 37's top. ``make eco-top-check`` passes. Scan shift passes
on all 24 chains with B's lane netlist. Flat timing with B's lane in every lane place reads:

::

    flat func slow: setup WNS 4.9 ps TNS 0.0 ps, hold WNS 14.0 ps, ... unannotated 0: PASS
    flat func fast: setup WNS 245.5 ps TNS 0.0 ps, hold WNS 1.9 ps, ... unannotated 0: PASS
    flat shift slow: setup WNS 916.1 ps ... PASS;  flat shift fast: ... hold WNS 1.9 ps ... PASS
    FLAT PASS

B's whole top sign-off (``signoff run signoff/dcmp_engine_b.toml -j 14 --record`` at ``f06f588``)
passes:

::

    SIGNOFF PASS dcmp_engine_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    setup/func/SS pass 0.010235 ns, u_crossbar/pointer[2][1]$_SDFFCE_PN0P_/QN to u_lane2/serve_index[3]
    hold/func/FF  pass 0.001921 ns, u_drain/u_buffer/g_entry[3].entry[137]$_DFF_P_/QN to ...g_entry[0].entry[97]$_DFF_P_/SI
    drop/VDD 1.8876 %, drop/VSS 1.9616 % (at most 2); clock-pin slew 43.8 ps at TT; port skew 50.2 ps at SS
    frozen against A's top: netlist, placement, pins, pin order, outline, clock tree, base layers 0 changes
    levels: dcmp_lane_b and dcmp_decoder say PASS; DRC (3,514 s) and LVS pass
    mutants 28 of 30 and 19 of 20 caught

Its figures are in ``runs/signoff.csv`` as ``dcmp_engine_b``. Two earlier attempts were lost to the
order in which the runs were started. The first found no lane report for its power and IR items,
because B's lane sign-off was being run again beside it and had emptied the lane's report folder. The
second stopped at once on removing its own old folder, whose DRC files the stopped run was still
writing.

The top's ECO stage from the flow's route (run 41)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 41 is run 31's routed top (the route that run 34 mended) taken through the ECO stage as a make
would run it, on seven threads. The stage measures, then mends in up to three rounds. The partitions
are runs 29 and 35. The first attempt used the stage as committed at ``f88af90``:

::

    eco: worst setup 11.3 ps, worst hold -15.0 ps, 2 slew violations on extracted parasitics
    eco: added 19 resized 26 moved 14 removed 0; 507 cells beside them; 1035 nets routed again
    eco: after round 1: missed: setup 12.5 ps, hold -12.2 ps, 0 slew violations
    eco: long clock wire u_input_port/clkrepeatnet_24238 to u_input_port/u_buffer.g_entry\[0\].u_gate.u_icg/CLK, 83.4 um

Round 1 put repeaters on six long clock wires, at their midpoints. The midpoint for the input port's
first clock gate (driver at 69.7, 153.2 um, gate at 4.1, 188.3 um) falls on a partition. The legalizer
put that repeater at 69.0, 170.4 um, 32 um east of the midpoint and 83 um from the gate. The hold
repair ran before that legalization, so it had timed the clock with the repeater at the midpoint.
Hold read -12.2 ps after the route, and round 2 was putting a repeater on the remaining 83 um wire.
This is also why run 37 needed five rounds. The attempt was stopped in round 2.

Fix in ``flow/eco.tcl`` (commit ``675866a``). The repeaters are legalized before any timing repair. A
clock wire still too long after that gets its own repeater in the same round, and the repeaters are
legalized again, three passes at most. The stage then met every target in one round:

::

    eco: after legalization, long clock wire u_input_port/clkrepeatnet_24238 to ...u_icg/CLK, 83.4 um
    eco: added 71 resized 26 moved 14 removed 0; 970 cells beside them; 1558 nets routed again
    eco: after round 1: met          (setup +12.35 ps, hold +0.14 ps on the stage's own extraction)

The stage took 69 minutes in all (4,143 s, peak 16.1 GB), 64 of them in the round's detailed route,
which ended with 0 violations. The final stage and the GDS then ran as ``make`` runs them. Sign-off,
from a clone of ``675866a`` whose ``build/`` holds run 41's top and the partitions of runs 29 and 35:
the first run started before the top's ``synth.v`` was copied into that ``build/``. Its equivalence,
gate-level simulation, size and the record's ``synth_cells`` errored on the missing file, and those
items were run again with ``--only`` once the file was there. Every item passed across the three runs:

::

    SIGNOFF FAIL dcmp_engine (not signed off): 25 passed; failed: gatesim, size, equiv, record
      (each "there is no file build/dcmp_engine/synth.v", or the synth_cells it gives)
    --only equiv,gatesim:  PASS equiv 6 of 6, PASS gatesim 22 of 22
    --only size,record:    PASS size 2 of 2, PASS record 2 of 2 (synth_cells 22102)

    setup/func/SS pass 0.012349 ns, u_crossbar/pointer[2][1]$_SDFFCE_PN0P_/QN to u_lane2/serve_index[3]
    hold/func/FF  pass 0.00014 ns, u_drain/u_buffer/g_entry[3].entry[137]$_DFF_P_/QN to ...g_entry[0].entry[97]$_DFF_P_/SI
    drop/VDD 1.8539 %, drop/VSS 1.9269 % (at most 2); clock-pin slew 43.9 ps at TT; port skew 42.7 ps at SS
    drc pass (258 rules, 6,398 s); lvs 0 shorts, 0 of 25221 nets open; levels: lane and decoder say PASS
    record: every figure within its tolerance of run 37's recorded one (setup 0.012349 against 0.010376 ns,
      hold 0.00014 against 0.001921 ns, wire 284,478 against 285,250 um)

So the stage as committed closes the flow's own route in one round, where run 37 took five rounds run
by hand. Run 41's hold at FF, +0.14 ps on a scan link in the drain buffer, leaves almost no
margin, where run 37 had +1.9 ps.

The layout (final stage picture, scaled to 30% as above):

.. image:: img/dcmp_engine_run41_final.png

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Run 40's edit ran with the path walk that took the clock path. Once the lane ECO runs again at
  ``675866a`` or later, its sizing frees other cells of A, and its figures will differ from run 40's.
  That run was not made.
- The threshold-voltage swaps answer an error in the estimate: the ECO script sizes on placement
  estimates, and A's unrouted-again wires are far heavier than those estimates. Reading A's extraction
  for the nets that the edit leaves alone, as the top's mend does, would let the sizing see this.
  It was not tried.
- Run 41's hold is +0.14 ps on the flow's own extraction: met, but with almost no margin.
- Run 37 stays revision A's top of record. B's top is built on it. Run 41 shows that the committed
  stage closes the flow's route in one round.
