27. The top's global-route stage, slews into the partitions, and B's first route
----------------------------------------------------------------------------------

A whole ``make signoff`` took about eight hours in run 50 (record 26), and a session must land within six. The
top's global-route stage (4,828 s), its mend round for four slews after the route (about an hour) and its
sign-off (108 minutes in run 49) were the long parts of its chain. This record reads each on run 50's
databases and gives the changes and the runs that judge them. Runs 52 to 59 ran outside ``make``, stage by
stage at 7 threads, from run 50's databases: run 52 with the scripts of ``7cb2210``, the others with the
changes that their rows name. Run 55 ran the top's scripts as finally committed (``8be77ac``, comments
aside), and run 57 the lane ECO's of ``241379a``.

**Where the stage's time went (run 52).** Run 50's global-route stage, replayed alone from its repair database
with a time stamp after each command, took 4,614 s and repeated run 50's buffers exactly (1,172 and 357), so
the 4,828 s of run 50 did not come from the machine's load. The global route took 4.3 minutes, the first
round's design repair 4.3 and its hold repair 19.7 (1,172 buffers), and the second round's hold repair 46.4
minutes for 357 buffers. Stack samples of the running repair were all in the global router's incremental
update (``updateDirtyRoutes``, then FastRoute's maze and overflow passes), which the resizer calls after each
buffer; those passes run over the whole routing grid of 0.57 um cells. The second round also legalized the whole design
15 times, after every 24 buffers on average, against 5 times in the first round's 1,172: the legalizer's
padding of one site a side is set before the first round's legalization, stays set in the session, and the
resizer's own legalization honours it. (Limiting FastRoute to two congestion iterations for the updates made
the hold repair only about 12% faster: 90 iterations against 80 in the same time.)

**Which endpoints the stage repaired.** On run 50's repair database, the hold slack of every endpoint under 50
ps was read on the placement estimate and on a global route. The loss between them has a median of -0.5 ps,
a 90th percentile of 6.6 ps, a 99th of 12.6 ps and a maximum of 21.5 ps. 858 endpoints are under the top's
16 ps margin at global route, 478 of them between 15 and 16 ps, mostly where the repair stage (margin 15 ps)
had left them; 380 are under 15 ps. A larger repair-stage margin does little against the rest: at 17 ps it
repairs 2,177 endpoints (2,244 lie between 16 and 18 ps on the placement estimate) and 342 are still under
15 ps at global route.

**Slews after the route.** Run 50's four slews over 320 ps on the extraction were place1451/Y (327.1 ps),
_2025_/Y (325.0), _2024_/Y (324.0) and u_input_port/_1631_/Y (320.7). A global route of run 50's global-route
database read their drivers at 280 to 299 ps. On the top's drivers over 150 ps, the extraction read a median
0.98, a 99th percentile 1.20 and at most 1.32 times that estimate. The resizer's slew margin does not hold a
driver under it: with a 25% margin on that global route, 24 drivers stayed over 256 ps, two NAND2x1 of the
crossbar at 313 ps. Two inputs of the tree's strip buffers read 324 ps on the global route but 207 ps on the
extraction; the clock nets read high on this estimate (record 25).

The extraction also read 72 partition input pins over 320 ps: 1,194 ps at u_lane1/scan_in[0], over 500 ps
at other scan inputs, and 426 ps at u_lane3/frontier[10]. Neither the top's
repair nor sign-off held them to a limit, because the partitions' timing views carry none. The views now give
each input pin the 320 ps ``max_transition`` of the cells behind it (``flow/abstract.tcl``). Written again from
run 50's partitions, they differ from run 50's only in those lines, and on run 50's global-route database the
top then has 59 slew violations, 3 after one design repair.

**The changes.** At the top (``flow/dcmp_engine/grt_settings.tcl``): the hold margin is 15 ps in both rounds;
drivers over 80% of the slew limit are sized up within their family after each round's design repair
(``size_up_slew_drivers``, moved from the ECO stage to ``flow/common.tcl``); the hold repair times the global
routes' parasitics written to a SPEF file and annotated, so that it estimates only the nets it makes or
changes and the round's end routes them; and the second round repairs without the padding. The design and
setup repairs stay on the global routes, because the annotation read the top's long paths 1 to 3% faster
(setup -18.4 ps against -27.8 ps on the same routes) and left 159 drivers without wires (the ports and the
tree's dummy loads). The partitions' stage is unchanged: run 59, the lane's global-route stage from run
50's repair database with the scripts of ``2c591e6``, wrote a database with the same sha256 as run 50's
(the later removal of run 58's extra margin does not touch what the partitions run).

.. list-table::
   :header-rows: 1

   * - Run
     - Global-route stage (load)
     - Hold endpoints and buffers, rounds 1 and 2
     - End of the stage: setup, hold, slews
     - A new global route of its database: setup, hold, slews
   * - 52, run 50's stage replayed
     - 4,614 s (alone)
     - 866 and 289; 1,172 and 357
     - as run 50
     - not run
   * - 53, margin 15 ps, sizing, no padding, every repair on the global routes
     - 2,623 s (beside two routes)
     - 370 and 231; 490 and 128
     - +19.7 ps, +10.6 ps, 2
     - +24.0 ps, +6.9 ps, 2
   * - 54, as 53 with every repair on the annotation
     - 457 s (beside two routes)
     - 434 and 149; 600 and 140
     - +28.6 ps, +15.0 ps, 6 (annotated)
     - -3.9 ps, +5.5 ps, 6 (three of 530 to 556 ps)
   * - 55, as 53 with the hold repair on the annotation
     - 956 s (beside two routes)
     - 514 and 16; 570 and 16
     - +14.2 ps, +14.7 ps, 2
     - not run
   * - 58, as 55 with a 16 ps margin and 12 ps more behind clock repeaters
     - 815 s (beside a lane route)
     - 1,769 and 27; 2,419 and 32
     - +14.2 ps, +15.2 ps with the extra uncertainty, 2
     - not run

Runs 53 to 55 and 58 start from run 50's chains database with the new partition views; their repair stage (165 s)
found 90 slew violations and put 210 buffers on them. The two slews left at the end of runs 53 and 55 are
the strip buffers' inputs (320.7 ps on the estimate). Run 54's long wires came from the second round's wire
buffers, which the legalizer put 64 to 129 um from their drivers, on nets that the annotation had not timed
as routed; it was stopped in its route. Runs 53 and 55 were routed beside each other and B's lane
(load about 20 on 15 cores), and their ECO stages read:

.. list-table::
   :header-rows: 1

   * - Run
     - Route
     - After the route: setup, hold, slews
     - ECO stage
   * - 53
     - 5,469 s, 0 violations
     - +27.0 ps, -10.9 ps, 0
     - 7 flop swaps to -2.6 ps, then a mend round, stopped
   * - 55
     - 5,237 s, 0 violations
     - +14.0 ps, -6.8 ps, 0
     - 13 swaps (7 flops, 6 AO21 of the drain buffer) to +2.4 ps, met, 210 s

::

    run 53, worst hold after the route, fast corner
    u_input_port/u_buffer.g_entry[0].entry[1]$_DFF_P_/D   399.24  388.30  -10.94 (VIOLATED)
    u_input_port/u_buffer.g_entry[0].entry[0]$_DFF_P_/D   396.70  388.74   -7.95 (VIOLATED)
    u_input_port/u_buffer.g_entry[0].entry[12]$_DFF_P_/D  397.73  390.52   -7.22 (VIOLATED)

Nine of run 53's ten misses lay at the input port's first entry, launched by ``u_input_port/beat`` (the
tenth, -1.1 ps, at a scan link of its fourth entry). Launch and
capture part right after the port's delay chain: the launch goes down the register tree and the west
strip's buffer (78 ps) to a leaf at 312.8 ps, the capture down the partitions' feed chain, two clock
repeaters and the entry's clock gate, 100.8 um from the chain, to 394.2 ps. Neither route left a slew
violation. With a 15 ps margin the stage is fast, but the first entry is not covered. Run 58 went back to 16 ps and added 12 ps of hold uncertainty
on the 437 registers clocked behind a clock repeater (the input port's first entry, the output port's
load gate and the west strip). That cost 1,865 more hold buffers than run 55 (cell area 4,035 against
3,899 um2) for an 815 s stage, and it did not help:

.. list-table::
   :header-rows: 1

   * - Run
     - Route
     - After the route: setup, hold, slews
     - ECO stage
   * - 58
     - 5,127 s alone, 0 violations
     - +6.9 ps, -11.3 ps, 0
     - one flop swap (``u_input_port/beat[8]``, a launching flop of the input port's first entry) to -0.9
       ps, then a mend round, stopped

The committed top settings are therefore run 55's (15 ps, no extra margin): its global-route stage,
route and ECO stage met every target of the ECO stage without a mend. The input port's first entry
stays the weak point; its clock gate's place and feed are the cause to treat.

**B's first route.** The lane ECO's first route stops on DRT-1231 at u_op_fifo/g_entry[12].stored[6]/D in
every run on run 47's and 50's lane. No cell within 3 um and one row of that flop is new, resized or moved
(B's placed database of run 51's edit, ``ECO_ROUTE=0``), and the router's own pin access on that database
finds an access point for every pin (``pin_access``: 0 pins without one). The router's source raises DRT-1231
in a worker that takes up a pin and finds none of its access points inside the worker's routing box; a net
that keeps its wires is taken up through them. Which kept net and worker meet there was not traced. Run 56
routed every signal net of B's lane again, keeping only the clock nets, to see whether that avoids the stop:
it was stopped after its third route iteration (707 violations left after 95 minutes beside two other
routes), no faster than the ECO's own route. The ECO now routes the nets of the pins in
``eco/access_pins.txt`` again from its first attempt, and keeps its retry for a new stop; the log of a
failed attempt is now kept (``eco_lane_attemptN.log``). Run 57, B's ECO with this commit's scripts on run
50's lane and that pin listed, routed in one attempt: 5,158 s beside two other routes, 0 violations, 240
cells added and 0 moved against the budget of 250, 21 of A resized in place and 158 removed, and the
final placement check with the legalizer's padding passed (the first route of ``c70bb0f``'s check).
``eco/lane_vt.tcl`` then swapped two buffers to LVT, setup -3.4 to +5.7 ps at slow, hold +10.3 ps at fast.
Its sign-off was not run. Picture: ``runs/img/dcmp_lane_b_run57_eco.png``.

**Sign-off cores.** The top's DRC checks 168 windows on one core each, 161 s a window on average, and ran at
most six at once in run 49's sign-off (77 of its 108 minutes). ``make`` now takes ``TOP_SIGNOFF_CORES`` for the
two top levels' sign-offs.
