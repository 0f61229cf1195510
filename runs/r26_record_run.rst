26. The closing make signoff at d31c378 (run 50), stopped at the session's end
------------------------------------------------------------------------------

Run 50 is ``make -k -j3 signoff SIGNOFF_FLAGS=--record THREADS=7 SIGNOFF_CORES=3`` from a clean clone
of ``d31c378`` with an empty ``build/``, started at 23:46. It was meant as the closing run and the
source of the record for the release. Both partitions were built and signed off by make, for the
first time at the current scripts. The top reached its ECO stage and B's lane failed, so the run could
not finish in the session and was stopped at its end with the top in a mend round. It is not the
closing run, and the top's and B's rows of ``runs/signoff.csv`` are still those of runs 37, 40 and 42.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route (hold buffers)
     - Route
     - After the route (setup, hold at the ECO stage)
     - ECO stage
     - Sign-off
   * - lane
     - 199 s (545)
     - 3,823 s, 0 violations
     - +48.2 ps, +10.0 ps
     - nothing to mend, 104 s
     - PASS, 26 passed
   * - decoder
     - 200 s (381)
     - 2,921 s, 0 violations
     - +19.9 ps, +5.9 ps
     - 2 threshold swaps to +9.6 ps, 115 s
     - PASS, 26 passed
   * - top
     - 4,828 s (1,529)
     - 4,957 s, 0 violations
     - +12.9 ps, -1.5 ps, 4 slews over 320 ps
     - mend round, stopped
     - not reached

The partitions' sign-off lines:

::

    SIGNOFF PASS dcmp_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=4040.3 wire_length_um=2.1448e+05 power_mw=22.075 setup_slack_ns=0.048238 hold_slack_ns=0.010044
    SIGNOFF PASS dcmp_decoder: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=3615.4 wire_length_um=1.8907e+05 power_mw=34.373 setup_slack_ns=0.01989 hold_slack_ns=0.009572

The lane repeats run 47 exactly (545 hold buffers, the same slacks), although run 47 routed at 5
threads. The decoder repeats run 48's global route (381 hold buffers), but its route at 7 threads (run
48: 4) left one endpoint under the 6 ps hold target, which the ECO stage's swaps closed without a
route. The lock check reads N/A in a clone outside the project's own
folder, since no lock lies beside it; ``signoff run --only lock`` passes for all five configurations
in the main checkout. The scan shift simulations of both partitions, both four-state checks and the
ECO budget's bad-input check passed. The record check wrote the partitions' thirteen figures each,
and those two levels' rows of ``runs/signoff.csv`` now come from this run. Pictures:
``runs/img/dcmp_lane_run50_final.png``, ``dcmp_decoder_run50_final.png`` and
``dcmp_engine_run50_route.png``.

Three findings stopped the run from finishing in a working day.

The top waited 18 minutes for a job slot. Its floorplan reads the hashes of the partitions' views, and
make writes those in a pass of their own. In that pass the partitions' sign-offs and B's lane route
took all three slots, so the top's chain, the longest, started only when the decoder's sign-off ended.
The checks and B's lane now wait for the top's floorplan (``5180edd``).

B's lane failed. Its first attempt stopped on DRT-1231 at ``u_op_fifo/g_entry[12].stored[6]/D``, as
in run 47, and make's second attempt routed in 5,373 s and then failed the final placement check:

::

    [WARNING DPL-0011] Padding check failed (1).
     place1156
    [ERROR DPL-0033] detailed placement checks failed.

``place1156`` is a BUFx2 of A that the ECO's sizing resized in place. The check that keeps a resized
cell where it is looked only for overlap, but the legalizer pads every cell by one site on each side,
so two cells need a gap of two sites. A BUFx3 at ``place1156`` leaves one site to ``_05401_`` and a
BUFx4 none. ``check_placement`` with the padding fails on both, and the fixed check, which asks for
the two-site gap, now refuses both and keeps the BUFx2 (``c70bb0f``). Run 40 had no resized cell at
such a gap. B's ECO at ``c70bb0f`` was started on run 50's lane beside the run (run 51). Its edit added
240 cells, resized 21 of A and moved none (budget 250), with setup +25.1 ps after sizing. Its first
attempt stopped after 66 minutes on DRT-1231 at the same pin as before, so that stop does not come
from the resized cells, and every build of B's lane now costs two routes. The second attempt was still
routing when the session ended, so the padding fix has not yet been seen to pass after a route.

The top took 3 h 25 min from its floorplan to its route. Its global-route stage took 4,828 s for
1,529 hold buffers in two rounds (run 49: 1,460 s for 982), and after the route four drivers were
over the 320 ps slew limit, which a threshold swap cannot mend, so the ECO stage started a mend round
(a detailed route of the whole top, 50 to 65 minutes). The top's hold repair in the global-route
stage is single-threaded, and its time grows faster than its buffer count; the cause was not read.

From run 50's stage times a whole ``make signoff`` takes about eight hours on this machine: the
partitions to their views 1 h 20, the top to its route 3 h 25, a mend round 1 h, and the top's
sign-off about 1 h 45 (run 49). A session has eight, so the closing run and the release need a
shorter top before they can run uninterrupted.
