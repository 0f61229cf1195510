28. Scan enable timed in shift, and run 60: the partitions and B's lane signed off, the top not closed
-------------------------------------------------------------------------------------------------------

The shift constraints of all three levels held ``scan_en`` at 1 by case analysis. A constant port
launches no path, so no mode timed ``scan_en`` to the SE pin of a scan flop or to the test enable of a
clock gate, and the 2.0 ns budget that the integration notes give it constrained nothing. The flow
lifts that case only for hold repair, with setup false-pathed. Commit ``f27ec3d`` leaves ``scan_en``
free in the shift SDCs, so it is timed as data at 100 MHz against each level's port budget (2.0 ns at
the engine, 5.0 ns at the partitions), together with the chains and the capture paths.

Two more changes go with it. The partition views are written from the functional SDC, which holds
``scan_en`` at 0, and that left the model's ``scan_en`` pin without checks, so the top could not time
``scan_en`` into a partition. ``abstract.tcl`` now lifts that case before ``write_timing_model``. On
run 60's lane placement, the view written with and without the change differ only in the new
``scan_en`` checks (setup 327.7 ps rise and 301.8 ps fall, hold -93.8 and -81.9 ps at the slow
corner); every other arc is the same. Flat timing held every clock gate's SE at 0 and false-pathed
the gates' enables in shift, a workaround for OpenSTA passing no rising edge through a gate whose SE
is held at 1. With ``scan_en`` free the workaround is not needed, and kept it would have held
``scan_en`` off the gates' test enables, so it is gone.

**The CI gate.** ``flow/ci_checks.tcl`` matched only ``There are N unconstrained endpoints``. For one
endpoint OpenSTA writes ``There is 1 unconstrained endpoint.``, which the gate let pass. It now
matches both forms. We ran the gate of ``d069078`` and the new one on run 60's lane placement, with the
lane's functional SDC and with a copy of it that leaves ``defer_event`` without an output delay:

.. list-table::
   :header-rows: 1

   * - Gate
     - SDC
     - Output
     - Exit
   * - old
     - ``defer_event`` without output delay
     - ``ci: no unconstrained endpoints``, ``ci: all checks passed``
     - 0
   * - new
     - ``defer_event`` without output delay
     - ``ci: 1 unconstrained endpoints``, ``Warning: There is 1 unconstrained endpoint.``, ``defer_event``, ``ci: 1 checks failed``
     - 1
   * - new
     - the committed SDC
     - ``ci: no unconstrained endpoints``, ``ci: all checks passed``
     - 0

No test of the build scripts is committed; the copy of the SDC was made outside the tree.

**Run 60.** ``make -k -j3 signoff SIGNOFF_FLAGS=--record THREADS=7 SIGNOFF_CORES=3 TOP_SIGNOFF_CORES=7``
from a clean clone of ``f27ec3d`` with an empty ``build/``, started at 18:55 on a machine whose
routes ran about a quarter slower than before (the lane's 4,709 s against run 50's 3,823 s). The
lane repeats run 50's figures exactly, and the decoder repeats its global route (381 hold buffers)
and ends its route within 0.7 ps of run 50's (setup +20.6 ps, hold +5.8 ps before the ECO stage's
swaps). When the top's floorplan ended at 20:33, the two partition sign-offs and B's lane ECO took
the three job slots, and as each check ended the next waiting check took its slot, so the top's
power-grid stage started only 45 minutes later. We stopped the run at 21:22, in the top's placement,
and went on in the same build from the same clone, with
``make layout`` for the top's chain and ``make build/eco/dcmp_lane/final.odb`` for B's lane, each
with one job, and then B's lane checks in a third ``make``. The checks that had already run were not
run again.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Sign-off at ``f27ec3d``
   * - lane
     - route 4,709 s, 0 violations; ECO stage: nothing to mend (+48.2 ps, +10.0 ps)
     - ``SIGNOFF PASS dcmp_lane: 27 passed``
   * - decoder
     - route 3,575 s, 0 violations; ECO stage: setup +20.6 ps, hold +5.8 ps, one threshold swap to +9.4 ps
     - ``SIGNOFF PASS dcmp_decoder: 27 passed``
   * - B's lane
     - ECO on run 60's lane, one attempt, 5,018 s, 0 violations; 240 cells added and 0 moved of 250,
       23 resized, 158 removed; two LVT swaps, setup -3.4 to +5.7 ps, hold +10.3 ps
     - ``SIGNOFF PASS dcmp_lane_b: 29 passed`` at ``2f9d004`` (see below)
   * - top
     - global-route stage 765 s ending at setup -32.6 ps; route 6,002 s, 0 violations; ECO stage stopped in its mend session
     - not run
   * - B's top
     - not built (it is A's routed top)
     - not run

In shift, sign-off now times ``scan_en`` at every partition. Its worst setup path at SS ends at a
clock gate's test enable in the lane and at a scan flop's SE pin in the decoder:

::

    dcmp_lane     setup/shift/SS  4.3626 ns (at least 0), scan_en to u_defer_queue/g_entry[0].u_gate.u_icg/SE
    dcmp_decoder  setup/shift/SS  4.44 ns (at least 0), scan_en to u_input_fifo.u_fifo.g_entry[10].entry[63]$_DFF_P_/SE
    dcmp_decoder  hold/shift/TT   0.018111 ns (at least 0), scan_en to u_header_builder.lit_base[124]$_DFFE_PP_/SE

The record check counts 26,921 timed endpoints in the lane (21,710 in run 50) and 23,097 in the
decoder (18,642), and one exception at each where run 50 counted two.

**B's lane.** Its first sign-off failed the frozen check. The exceptions listed the 155 cells that
the ECO had removed from run 29's lane, while run 60's lane, the same RTL through the current
scripts, names its cells differently: 17 removed cells were unlisted and 14 listed names matched no
change. ``2f9d004`` lists the 158 cells that the ECO removes from run 60's lane (A's ``final.def``
against B's, as ``eco/lane_budget.py`` reads them) and the ``defer_hold`` flop, and ``signoff run
--only frozen`` then passed (158 placement changes and one clock-tree change allowed). B's lane was
signed off again from the same clone at ``2f9d004``, which changes no input of any layout.

**The top's global-route stage.** The stage took 765 s and inserted 624 and 1,027 hold buffers in
its two rounds (run 55: 570 and 16). It ended with hold at +14.5 ps but setup at -32.6 ps (TNS -149
ps), on the input port's ``beat`` registers and two bits of ``u_registers/acknowledge_data``:

::

    u_input_port/beat[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1772.44  1805.05  -32.61 (VIOLATED)
    u_input_port/beat[69]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1792.12  1822.35  -30.24 (VIOLATED)
    u_registers/acknowledge_data[14]$_SDFFE_PN0P_/D       1768.30  1788.76  -20.46 (VIOLATED)

On a fresh global route of that database the worst path, ``s_axis_tdata[15]`` to
``u_input_port/beat[15]``, reads -80.5 ps at SS and carries 16 hold buffers (BUFx2) between the pin
and the register. Of the top's 2,366 hold buffers, 573 sit in series right behind its 138 functional
inputs, ahead of their input buffers, up to 18 on ``s_axis_tdata[52]``. The input delays count from the
register nearest the mean clock arrival, which is now ``u_input_port/u_buffer.g_entry[0].entry[40]``.
Its clock (650.7 ps at SS) runs through the partitions' feed chain (``delaybuf_21`` to ``_32``), a
clock repeater and the entry's clock gate, while ``beat[15]``'s (689.4 ps) runs through
``delaybuf_38`` to ``_48`` and the register tree. The two part 133 ps after the clock pin and then
run 520 and 570 ps on their own, so the derates of both branches add to the hold that these input
paths must cover, and the buffers that cover it at FF cost the paths their setup at SS. The paths
were not read at FF one by one, and which register run 55 took as the reference was not read.

**The top's route and ECO stage.** The route took 6,002 s and left no violation. On the extraction
the ECO stage read setup -144.5 ps (TNS -3,611.9 ps), hold -48.0 ps and four slews, worst again at
``u_input_port/beat[15]``, and started a mend round. Its first ``repair_timing`` stopped at once:

::

    eco: worst setup -144.5 ps, worst hold -48.0 ps, 4 slew violations on extracted parasitics
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    eco: the mend session failed: child process exited abnormally

A mend round could not have closed 144 ps in any case; the input paths need a cure before the global
route. The stage had written ``eco.odb`` before it measured, as it must for its mend sessions, and
the failed recipe left it in place, so the next ``make`` took the unmended route as the ECO's product
and ran the top's final stage, its GDS, flat timing and the start of its sign-off. We stopped that
``make`` during the sign-off.
``flow/flow.mk`` now declares ``.DELETE_ON_ERROR``, so a stage that fails leaves no product.

**scan_en at the top.** The top was not signed off, so its shift mode has no sign-off figure. On the
ECO stage's extraction of run 60's routed top, before any repair, OpenROAD with the engine's shift
SDC reads ``scan_en`` at +6.386 ns of setup at SS (worst at ``u_lane3/scan_en``, through the lane
view's new check) and +69.5 ps of hold at FF (``u_input_port/in_data[2]``'s SE pin). The worst hold
in that mode, -48.0 ps at ``u_input_port/beat[20]/D``, is the functional input path above.

Flat timing ran its four sessions on that unmended top. Its shift sessions ran without the old
workaround, with every flop clocked (the same clock arrivals as in the functional sessions), and
timed ``scan_en`` end to end from the engine's pin: 6,334.4 ps of slack at SS at the test enable of
``u_lane3/u_defer_queue/g_entry[0].u_gate.u_icg``.

::

    flat func slow: setup WNS -155.8 ps TNS -4106.5 ps, hold WNS 0.1 ps, clk arrival 531/597/710 ps, spread 178.7 ps, unannotated 0: FAIL (setup)
    flat func fast: setup WNS 241.5 ps TNS 0.0 ps, hold WNS -45.3 ps, clk arrival 331/367/467 ps, spread 136.0 ps, unannotated 0: FAIL (hold)
    flat shift slow: setup WNS 916.4 ps TNS 0.0 ps, hold WNS 0.1 ps, clk arrival 531/597/710 ps, spread 178.7 ps, unannotated 0: PASS
    flat shift fast: setup WNS 958.2 ps TNS 0.0 ps, hold WNS -45.3 ps, clk arrival 331/367/467 ps, spread 136.0 ps, unannotated 0: FAIL (hold)

**Not run or not checked.** The sign-off of both tops, the top's scan shift simulation, the target
script, revision B's top and ``make release`` did not run on a layout that the flow had finished, and
flat timing ran only on the unmended top. The CI gate's new pattern was run on run 60's lane placement
only.

Pictures: ``runs/img/dcmp_lane_run60_final.png``, ``dcmp_decoder_run60_final.png``,
``dcmp_lane_b_run60_eco.png`` and ``dcmp_engine_run60_grt.png``.
