33. Clean builds of every level, the top's tree stage and the global router, runs 68 to 70
------------------------------------------------------------------------------------------

**Run 68** built every level from a clean clone of ``cfd9f08`` with an empty ``build/``, every stage at
``THREADS=4``, on a machine of 15 cores (Xeon at 2.0 GHz) whose stages took 1.3 to 1.5 times run 67's
times. It ran as separate ``make`` runs in the one build, not as one ``make signoff``: ``make -j3 layout``
for the layout of every level; once the top's floorplan was written, revision B's lane
(``make build/eco/dcmp_lane/final.odb``); and each check as ``make``'s ``result-`` recipe runs it, its
exit status in ``build/results/``, with ``SIGNOFF_FLAGS=--record`` and ``SIGNOFF_CORES=4``.

Stage times (``logs/*.time``, seconds):

::

    lane     synth 95, floorplan 10, pdn 30, scan 10, place 152, cts 35, chains 11, repair 81, grt 180,
             route 5,355, eco 86 (nothing to mend), final 30, gds 11
    decoder  synth 109, floorplan 10, pdn 31, scan 11, place 175, cts 36, chains 11, repair 91, grt 187,
             route 3,685, eco 70 (nothing to mend), final 22, gds 8
    top      synth 83, floorplan 14, pdn 79, scan 19, place 297, cts 3,272 (third attempt, below),
             chains 14, repair 143, grt 556

The top was in its detailed route when that session ended. The machine was replaced before the next
session and run 68's build with it, so no later stage of run 68 is recorded, and the figures here are
those read from its outputs while it ran.

**The partitions' sign-off** in run 68:

::

    SIGNOFF PASS dcmp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      setup/func/SS 0.048238 ns, hold/func/FF 0.010044 ns, setup/shift/SS 4.3626 ns (scan_en to
      u_defer_queue/g_entry[0].u_gate.u_icg/SE), port_skew/func/SS/clk 0.021761 ns (0 of 461 over),
      slew/func/TT 39.016 ps, drop/VSS 0.38057 %, drop/VDD 0.33571 %
    SIGNOFF PASS dcmp_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      setup/func/SS 0.023949 ns, hold/func/FF 0.006564 ns, setup/shift/SS 4.4447 ns,
      port_skew/func/SS/clk 0.036611 ns (0 of 151 over), slew/func/TT 53.916 ps, drop/VSS 0.24986 %,
      drop/VDD 0.23371 %, mutants 27 of 30 caught (all) and 18 of 20 (control)

Revision B's lane: its ECO stage (5,979 s) added 240 of the 250 cells of its budget, moved none,
resized 23 and removed 158. Its sign-off ran; its result was not read before the build was lost.

The decoder's first sign-off ran in a clone that had no locked limits files beside it, so its lock
check read N/A (26 passed); it ran again with them in place, with the same figures and the lock check
passed (27 passed). The lane's figures are those of run 60; the decoder's
setup moved from +20.6 to +23.9 ps and its hold from +9.4 to +6.6 ps.

Own checks on the partitions, every one exit 0: ``scan-shift-dcmp_decoder`` (``SCAN PASS``, 4 chains of
1,109 and 1,110 flops), ``scan-shift-dcmp_lane``, ``fourstate-dcmp_decoder`` (6 passed),
``fourstate-dcmp_engine`` (30 passed), and on B's lane ``eco-budget`` (240 of 250), ``eco-budget-bad-input`` (251 of 250, failing as it
must), ``eco-check`` and ``eco-checker-bad-input``.

**The top's tree stage stopped in the global router.** Its first attempt ended after 205 s:

::

    cts: clkbuf_strip_1 fed from clknet_0_clk_regs through a repeater: its 67 flops 14.7 ps from the top's mean (global route)
    cts: clkbuf_strip_1 fed from delaynet_48_clk through a repeater: its 67 flops -40.7 ps from the top's mean (global route)
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (2, 308) usage=65534 limit=3300

A usage of 65,534 is a count that went below zero, on an edge at the die's west side, in the global
route of the next trial of the entrance feed search (``clkbuf_strip_1`` fed from ``clk_regs`` through
a repeater). The same stage on the same placement, run again, routed that trial (-12.3 ps) and went on,
so the stop did not repeat there. ``467c137`` (comment corrected in ``5ffdb03``) takes a trial whose global
route stops on GRT-0228 or GRT-0229 as not tried: the feed search keeps the best feed tried so far, and
the port-register leaf search takes the feed as too high; any other error still ends the stage. The
second attempt, at ``467c137``, was stopped after eight minutes to take the corrected comment; the
third, at ``5ffdb03``, dropped no trial and gave the figures of run 67's tree stage (record 32):

::

    cts: 376 port registers on clk, mean 571.6 ps, farthest u_input_port/beat\[2\]$_DFF_P_ 101.9 ps from it (global route, pass 0)
    cts: 376 port registers on clk, mean 569.8 ps, farthest u_input_port/beat\[16\]$_DFF_P_ 39.3 ps from it (global route, pass 1)
    cts: port registers on clk after the balance: mean 569.8 ps, farthest u_input_port/beat\[3\]$_DFF_P_ 35.0 ps from it (global route)

**The six port registers that the balance does not take.** A probe outside the project (OpenROAD on
the top's global-route database with the functional SDC; ``find_timing_paths`` from every input and to
every output port other than the clocks, against the tree stage's own walk; not sign-off) found every
register of the walk among the timed ones, and these timed ones outside it:

- the first register of three of the top's own chains, through ``scan_in[20]`` to ``[22]``
  (``u_input_port/in_data[8]``, ``g_op_band[2].u_op_stage.data[0][29]`` and ``[0][105]``), and the last
  register of the same three, through ``scan_out[20]`` to ``[22]`` (``u_registers/acknowledge_data[12]``,
  ``u_dispatcher/waiting[1][7]``, ``u_drain/u_buffer/g_entry[2].entry[167]``); the fourth chain begins
  and ends at registers of the walk. The functional mode sets ``scan_en`` to 0 but keeps the ``SI``
  pins' checks (the lane's sign-off reads its hold from ``scan_in[3]`` to an ``SI`` pin), so these
  paths are timed. The chains stage stitches them after the tree stage, which therefore cannot see them;
- ``u_core_reset_sync.stage[0][0]``, through ``rst_n``, which the balance leaves out by name;
- the clock gate ``u_output_port/u_load_gate.u_icg``, through ``m_axis_tready``.

That makes seven registers on ``clk`` besides the gate, where sign-off counts six more than the
balance. The functional SDC gives ``rst_n`` no input delay (it bounds it by ``set_max_delay
-ignore_clock_latency`` as a crossing), so the synchronizer's first stage is on no port path timed
against ``clk``, and the six chain ends would make up the difference; sign-off's own list of the 382 was
not read, so that is the likely six, not a settled one. Sign-off's clock check on run 67's top found
none of its 382 over. The chains stage chooses each chain's ends by placement after the tree
stage, so the tree stage cannot take them into its balance; a port-skew miss at one of them would need
the chains stage to keep its ends within the balance's spread, which it does not do.

**Why the usage wraps** was not found. In OpenROAD's published source a full ``global_route`` clears the
router and builds its grid again, so the count would wrap within one route; the stop did not come back when the same
stage ran again on the same placement, and the router's source is not on the build machine to go
further. ``f710a17`` therefore routes once more every global route of the tree stage that stops on
GRT-0228 or GRT-0229 (the balance figures, the entrance delay steps and the port-register balance's
passes as well as the feed trials); a feed trial whose second route stops too is dropped as before, and
a second stop anywhere else ends the stage. A route that does not stop runs exactly as before, so the
change leaves every figure of a stage without the stop as it was.

**Run 69** was ``make -j4 signoff THREADS=4 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
from a clean clone of ``f710a17`` with an empty ``build/``, on the same kind of machine. It ran for 2 h 36 min and
was lost with its machine when its session ended; what is given here was read from its outputs while it ran.

::

    lane     synth 91, floorplan 11, pdn 30, scan 10, place 145, cts 31, chains 12, repair 83, grt 242,
             route 6,624, eco 84, final 29, gds 9
    decoder  synth 107, floorplan 11, pdn 29, scan 10, place 165, cts 33, chains 11, repair 107, grt 244,
             route 4,605, eco 79, final 25, gds 8
    top      synth 82, floorplan 14, pdn 91, scan 18, place 280; the tree stage was running, with no
             global route stopped by then

Exit status 0 was written for ``eco-budget-bad-input``, ``fourstate-dcmp_decoder``,
``fourstate-dcmp_engine``, ``scan-shift-dcmp_decoder`` and ``scan-shift-dcmp_lane``. The sign-off of the
lane and of the decoder had just written their results, which were not read; revision B's lane was in
its ECO stage. No figure of run 69's sign-off is recorded.

**Run 70** is ``make -j4 signoff THREADS=4 SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
from a clean clone of ``f710a17`` with an empty ``build/``, on a machine of 15 cores (Xeon at 2.0 GHz),
started at the session's start. It is this commit's layout; its top had not reached its final stage
when this commit was made (below).

Stage times (``logs/*.time``, seconds):

::

    lane     synth 92, floorplan 13, pdn 29, scan 9, place 172, cts 34, chains 10, repair 90, grt 188,
             route 6,359, eco 90 (nothing to mend), final 25, gds 8
    decoder  synth 105, floorplan 13, pdn 29, scan 10, place 193, cts 36, chains 14, repair 98, grt 205,
             route 4,518, eco 71 (nothing to mend), final 23, gds 8
    B's lane ECO 7,053 (one route), threshold swaps, final and views
    top      synth 95, floorplan 17, pdn 90, scan 17, place 346, cts 3,846, chains 17, repair 153,
             grt 719, route 7,192 (0 violations); the ECO stage was
             running when this commit was made

The partitions' figures repeat run 68's to the digit (the partitions' scripts are the same at
``cfd9f08`` and ``f710a17``):

::

    SIGNOFF PASS dcmp_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      setup/func/SS 0.023949 ns, hold/func/FF 0.006564 ns, setup/shift/SS 4.444712 ns,
      port_skew/func/SS/clk 0.036611 ns (0 of 151 over), slew/func/TT 53.916 ps, drop/VSS 0.24986 %
    SIGNOFF PASS dcmp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
      setup/func/SS 0.048238 ns, hold/func/FF 0.010044 ns, setup/shift/SS 4.362565 ns,
      port_skew/func/SS/clk 0.021761 ns (0 of 461 over), slew/func/TT 39.016 ps, drop/VSS 0.38057 %
    SIGNOFF PASS dcmp_lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      setup/func/SS 0.005722 ns, hold/func/FF 0.010276 ns, setup/shift/SS 4.363021 ns,
      port_skew/func/SS/clk 0.022763 ns (0 of 461 over), slew/func/TT 39.641 ps, drop/VSS 0.38086 %,
      frozen: pins, pin_order, outline, placement 0 changes; mutants 28 of 30 (all), 16 of 20 (control)

B's lane ECO stage: ``eco: added 240 resized 21 moved 0 removed 158; 1444 cells beside them; 2312 nets
routed again``, then ``eco_vt`` swapped two buffers to LVT (setup +5.7 ps at SS, hold +10.3 ps at FF);
``lane_budget`` read 240 added and 0 moved of 250, 23 resized, 158 removed (``PASS``). The survivors of
B's lane's mutant check are those of record 23 (3, 18, 29 set aside, 94, 98, 99, 109).

Own checks, each exit 0 in ``build/results/``: ``scan-shift-dcmp_lane`` and ``scan-shift-dcmp_decoder``
(``SCAN PASS``, 4 chains each), ``fourstate-dcmp_engine`` (30 passed) and ``fourstate-dcmp_decoder``
(6 passed), ``eco-budget``, ``eco-budget-bad-input`` (``added and moved 251 of 250: FAIL``, as it
must), ``eco-check`` and ``eco-checker-bad-input``. ``runs/signoff.csv`` took the decoder's new rows
from ``--record`` (its run-60 rows had setup +20.6 ps and hold +9.4 ps); the lane's and B's lane's rows
came out as they were.

**The top's tree stage** ran without a stop of the global router, so ``f710a17``'s second route never
ran, and gave run 67's and run 68's figures to the digit:

::

    cts: 376 port registers on clk, mean 571.6 ps, farthest u_input_port/beat\[2\]$_DFF_P_ 101.9 ps from it (global route, pass 0)
    cts: 376 port registers on clk, mean 569.8 ps, farthest u_input_port/beat\[16\]$_DFF_P_ 39.3 ps from it (global route, pass 1)
    cts: 376 port registers on clk, mean 569.8 ps, farthest u_input_port/beat\[3\]$_DFF_P_ 35.0 ps from it (global route, pass 2)
    cts: port registers on clk after the balance: mean 569.8 ps, farthest u_input_port/beat\[3\]$_DFF_P_ 35.0 ps from it (global route)

The global-route stage removed ten buffers left without loads (six of them feed repeaters) and sized
one ``scan_en`` buffer for slew. The detailed route ended with ``Number of violations = 0`` after its
7th iteration, and the ECO stage was running when this commit was made.

Run 70's top after its global-route stage (the stage's own picture, scaled to 30% with ImageMagick's
``convert -resize 30%``): the decoder at the west, the four lanes, the band with the top's cells, and
the keep-out east of the band's middle.

.. image:: img/dcmp_engine_run70_grt.png

