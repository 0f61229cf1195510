25. Hold at global route, and threshold swaps in the ECO stage (runs 47 to 49)
-----------------------------------------------------------------------------

After runs 44 to 46 (record 24) the decoder and the top would still start a mend round, which costs a
detailed route of the whole level. Both misses were hold endpoints that the global-route stage had
read comfortably above the ECO stage's target. We compared each hold endpoint's slack on the
global-route estimate (the stage's database, routed globally again, parasitics from the global route
and the constraints read after them) with its slack on the extraction of the routed database, for the
4,000 worst endpoints of each level at FF, with a script outside the repository:

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Mean loss
     - 99th percentile
     - Worst loss under 20 ps on the estimate
     - Worst endpoint after the route
   * - lane (44)
     - 0.4 ps
     - 3.5 ps
     - 7.9 ps
     - +6.7 ps
   * - decoder (45)
     - 0.6 ps
     - 3.6 ps
     - 10.6 ps
     - +4.6 ps (estimate +11.2 ps)
   * - top (46)
     - 0.7 ps (scan links)
     - 2.8 ps (scan links)
     - 14.9 ps
     - -5.3 ps (estimate +9.6 ps)

The loss is small almost everywhere, and large on a few paths whose launching and capturing clocks
part early. On the top's worst path (the output port's ``m_axis_tdata[108]`` into the drain buffer's
first entry) the launching clock arrived 43.5 ps earlier on the extraction than on the estimate, and
the capturing clock, which runs through the repair stage's clock repeaters, 33.5 ps earlier. After
the point where they part, that is 15.2 against 2.2 ps. The estimate read the long clock nets on the
launching side at up to 1.9 times their extracted capacitance (``wire2284`` 16.9 against 8.8 fF,
``wire2283`` 32.8 against 19.8 fF). The partitions' global-route stage repaired hold to 10 ps, and
the top's repaired none.

Changes, first part (``c24a5da``, ``f41e7fc``): the partitions repair hold at global route to 15 ps
(their 6 ps target plus about 9 ps), and the top repairs it there too, to 16 ps, in two rounds like
the partitions. The top's second round also sees the slews after the first round's incremental route.
Run 46's one slew miss, an INVx1 at 321.8 ps on the wires, read 284 ps on the estimate only after the
last incremental route, when no repair ran any more.

Runs 47 to 49
~~~~~~~~~~~~~

Each run starts from the repair-stage database of runs 44 to 46 and runs the new global-route stage
and the route (lane 5 threads, decoder 4, top 6, beside each other), then the ECO stage's measure.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers at global route
     - Global-route stage
     - Route
     - Setup after the route
     - Hold after the route
   * - 47, lane
     - 545 (151 in run 44)
     - 201 s
     - 6,097 s, 0 violations
     - +48.2 ps
     - +10.0 ps
   * - 48, decoder
     - 381 (115 in run 45)
     - 238 s
     - 5,695 s, 0 violations
     - +21.6 ps
     - +6.5 ps
   * - 49, top
     - 982 (none in run 46)
     - 1,460 s (484 s in run 46)
     - 5,750 s, 0 violations
     - +53.5 ps
     - -0.14 ps

Neither partition needs a mend round any more, and the committed ECO stage, run on both, printed
``eco: nothing to mend``. The decoder's margin is thin: its worst endpoint is the distance table's
``wd_in[24]`` at 6.47 ps. The top has no slew miss and no long clock wire, but the input port's first
buffer entry now misses hold by 0.14 ps:

::

    measure: setup 53.49 ps, hold -0.14 ps, 0 slew violations
    measure: 0 long clock wires
    u_input_port/u_buffer.g_entry[0].entry[39]$_DFF_P_/D   -0.14 (VIOLATED)
    u_input_port/u_buffer.g_entry[0].entry[43]$_DFF_P_/D    0.17 (MET)
    u_input_port/u_buffer.g_entry[0].entry[49]$_DFF_P_/D    0.29 (MET)

These endpoints read 16.4 to 21.1 ps on the estimate and lost 15.8 to 19.6 ps, where in run 46 the
same endpoints lost 2 to 6 ps. The path is ``beat[i]`` through one INVx1 into entry 0. Its launching
clock, on the register tree with a 24-flop leaf, came 45.1 ps earlier on the extraction, and its
capturing clock, through two repair repeaters to the entry's clock gate, 29.3 ps earlier. The loss
moves between runs with the route, so a wider margin alone would not be sure to hold at the top.

Threshold-voltage swaps
~~~~~~~~~~~~~~~~~~~~~~~

Second part (``f41e7fc``): when hold is the only miss, the ECO stage now first tries threshold-voltage
swaps in place, in a session of its own (specification, section Timing ECO). The misses are a flop's
output into the next flop, straight or through one inverter or RVT hold buffers, so it is mostly the
launching flop that is swapped, from LVT to RVT. Run on the two databases that missed, with the
committed stage:

::

    run 49, top: eco: worst setup 53.5 ps, worst hold -0.1 ps, 0 slew violations on extracted parasitics
      swapped u_input_port/beat\[39\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 53.49 ps, hold 0.15 ps
      ... 14 swaps, all of u_input_port/beat flops
      eco: after the swaps, worst setup 53.5 ps, worst hold 3.3 ps
      eco: after the swaps: met                                               (stage 262 s)
    run 45, decoder: eco: worst setup 25.1 ps, worst hold 4.6 ps
      swapped u_length_store.entry\[1248\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 25.06 ps, hold 6.75 ps
      ... 8 swaps
      eco: after the swaps, worst setup 25.1 ps, worst hold 9.0 ps
      eco: after the swaps: met                                               (stage 190 s)

A mend round took 44 minutes for the decoder (run 43) and 50 to 65 minutes for the top (runs 37 and
41). A first version of the swap took the first path group's worst path, which at the top is
``axil_clk``'s, and swapped four ``u_axil_slave`` flops for no gain before its status sent the stage
to a mend round; that session was stopped. The path is now the worst over every group, and a swap
that does not raise its own endpoint is undone.

Sign-off of runs 47 to 49
~~~~~~~~~~~~~~~~~~~~~~~~~

Runs 47 and 48 went through the committed ECO stage (nothing to mend) and final stage, and were signed
off from a clone of ``f41e7fc`` whose ``build/`` held them, at 4 cores each beside run 49's sign-off:

::

    SIGNOFF PASS dcmp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dcmp_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Lane, run 47
     - Lane, run 29
     - Decoder, run 48
     - Decoder, run 35
   * - setup at SS
     - +48.2 ps
     - +43.6 ps
     - +21.6 ps
     - +17.4 ps
   * - hold at FF
     - +10.0 ps
     - +5.3 ps
     - +6.5 ps
     - +8.7 ps
   * - IR drop
     - 0.38%
     - 0.39%
     - 0.25%
     - 0.25%
   * - clock-pin slew at TT
     - 39.0 ps
     - 54.7 ps
     - 53.9 ps
     - 52.3 ps

Sign-off read the same worst setup and hold as the ECO stage's measure at both partitions. Both
passed the record check against ``runs/signoff.csv`` (runs 29 and 35), so their figures lie within
its tolerance of the layouts of record.

Run 49's top went through the final stage from the swapped database and was signed off the same way
(at 6 cores, against the partitions of runs 29 and 35 and their sign-off reports):

::

    PASS  slack        30 of 30 items passed, 290 s
    PASS  lvs          7 of 7 items passed, 2242 s
    PASS  drc          3 of 3 items passed, 6476 s
    PASS  levels       2 of 2 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.054773, recorded as 0.010376 (within 0.0222)
    SIGNOFF FAIL dcmp_engine (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every design check passes: setup +54.8 ps at SS, hold +3.3 ps at FF (the swaps' figure), IR 1.93%,
clock-pin slew 42.7 ps, port skew 46.3 ps against 55.6 ps, DRC and LVS with the 14 RVT flops. Run 49
fails only the record check, because its setup is 44.4 ps better than run 37's recorded +10.4 ps and
the record allows 2% of the period either way. A release compares its figures with that record, so
the record has to be written again (``make signoff SIGNOFF_FLAGS=--record``) by a whole run at the
release's scripts before the release can pass.

What was not checked
~~~~~~~~~~~~~~~~~~~~

Runs 47 to 49 were built stage by stage outside ``make``, at 4 to 6 threads; the release runs at 7,
so its routes will differ. Run 49's top is built against the partition views of runs 29 and 35, not
those of runs 47 and 48. The loss figures cover the 4,000 worst hold endpoints of each level, not
all of them. The swaps were tried only on runs 45 and 49. A miss that needs more than the slower
threshold of its path's cells (a data path already all RVT and a launching flop already swapped) still
goes to a mend round.

The routed top of run 49, lane of run 47 and decoder of run 48 (the route stage's pictures, scaled to
30% with ``convert -resize 30%``):

.. image:: img/dcmp_engine_run49_route.png

.. image:: img/dcmp_lane_run47_route.png

.. image:: img/dcmp_decoder_run48_route.png
