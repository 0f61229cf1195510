22. The top's hold and slews closed by mend rounds (run 37)
----------------------------------------------------------

Run 34's top (record 19) missed hold at FF by 9.0 ps on 28 endpoints into the drain buffer's first
entry, and max slew at SS on two pins (327.8 ps on ``_2180_/Y``, 321.6 ps on ``place1441/Y``). Run 37 is
run 34 after four more mend rounds of the ECO stage, each a session of its own on the database and
SPEF of the round before (``ECO_PHASE=mend ECO_ROUND=n``, eight threads), with the decoder's views of
run 35.

Cause
~~~~~

Both misses came from the mend session having no parasitics source. OpenROAD's resizer then falls back
to wire-load models (``EST-0027``): it cannot build a buffer tree for a net, only resize its driver, and
a net that it makes has no wire at all. The first round put a repeater on the 141.8 um clock wire of the
drain buffer's first clock gate and repaired hold behind it with the repeater's new nets at zero
length, so the flops of that entry were clocked later on the wires than in the repair. The two slew
violators were left because the resizer could not buffer them. ``_2180_`` is one INVx6 driving
``lane_drain_index[3]`` to all four lanes (116.6 fF, four lane pins at 10.7 fF each and 73.7 fF of
wire across 250 um), and ``place1441`` is a BUFx3 driving ``frontier[11]`` to lanes 1 and 3 (57.3 fF).

A first fix named the global route as the source and stopped at once on a register-file net whose
global route the routed database no longer keeps whole (``RSZ-0074 ... found route to 1 pins,
expected 2``). The mend now names the placement (Steiner) estimate for the nets it changes, and the
nets it does not touch keep their extracted parasitics. The resizer still did not buffer the two
lane nets, so after its slew repair every combinational driver within 10% of the slew limit on its
extracted net is sized up in its own family until it is under 90% (commits ``732b1ff``, ``5496f27``).
Sizing only the violators (round 4) tipped a BUFx3 beside them, ``place1448``, from under the limit
to 332.8 ps on its rerouted wire, which is why drivers near the limit count as well.

Rounds
~~~~~~

.. list-table::
   :header-rows: 1

   * - Round
     - Found (setup / hold / slews)
     - Edits
     - Nets routed again
     - Route (min)
     - After (setup / hold / slews)
   * - 1 (run 34)
     - +11.3 / -15.0 / 2
     - 6 clock repeaters, 1,017 hold buffers, 5 resized
     - 5,645
     - 51
     - +9.8 / -9.0 / 2
   * - 2
     - +9.8 / -9.0 / 2
     - 1 clock repeater (83.4 um to the input port's first clock gate), 2 buffers, 54 hold buffers
     - 997
     - 50
     - +10.2 / -3.6 / 2
   * - 3
     - +10.2 / -3.6 / 2
     - 20 hold buffers
     - 548
     - 49
     - +10.6 / +3.2 / 2
   * - 4
     - +10.6 / +3.2 / 2
     - ``_2180_`` INVx6 to INVx11, ``place1441`` BUFx3 to BUFx4f
     - 195
     - 48
     - +9.5 / +3.2 / 1
   * - 5
     - +9.5 / +3.2 / 1
     - 18 drivers sized up (four INVx1 to INVx2, two NAND2x1 to NAND2x2, nine BUFx3 or BUFx4 to
       the next size, ``place1448`` 332.8 to 256.1 ps)
     - 513
     - 58
     - +10.4 / +1.9 / 0

Figures are the ECO stage's own, at SS for setup and FF for hold, in ps, on its extraction after
each round. Every round's detailed route ended with no violation. The router reruns its first passes
over the whole top, so a round takes about 50 minutes however few nets it touches. Rounds 2 and 3
ran with the Steiner source and no sizing, round 4 with the sizing of violators alone, and round 5
with the rule as committed. ``make`` runs at most three rounds, and with the source named from the
first round and the sizing rule in place the top's misses of run 34 would have had one round fewer
to go. This was not run from the tree stage.

Sign-off
~~~~~~~~

The sign-off of round 4's database (stopped in DRC to make room for round 5) passed setup and hold in
every mode and corner, clocks, LVS, IR, routing, equivalence, the bench, gate-level simulation and
the mutants, and failed only on ``place1448/Y`` at 332.8 ps and on the stale pending row for hold.

The sign-off of run 37 itself (``signoff run signoff/dcmp_engine.toml -j 8``, with the lane of run 29
and the decoder of run 35) reads the same timing as the stage's extraction:

::

    func SS setup +10.4 ps, func FF hold +1.9 ps (u_drain/u_buffer/g_entry[0].entry[97]/SI)
    shift SS setup +916.1 ps, shift FF hold +1.9 ps
    IR: VDD 1.89 %, VSS 1.96 % (1.75 % and 1.87 % in run 34)
    FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row dcmp_engine:electrical: remove the row

Every other check passed: timing in every mode and corner, clocks, LVS, DRC (168 windows, 87
minutes), IR, routing, grid, equivalence, the RTL comparison, the bench, coverage, gate-level
simulation, the mutants, power and the die goals. The levels check passed its items against the lane
of run 29 and the decoder of run 35 and failed only on its stale pending row:

::

    SIGNOFF FAIL dcmp_engine (not signed off): 27 passed; failed: electrical, levels; open: record

With the pending rows for slew, levels and record removed (commit ``19d9d0f``), the whole run with
``--record`` passes and writes the top's figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS dcmp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

On run 37 the scan shift simulation passes through all 24 chains, the target script passes every
item at the top, and flat timing passes in both modes:

::

    flat func slow: setup WNS 16.1 ps TNS 0.0 ps, hold WNS 14.0 ps, ... unannotated 0: PASS
    flat func fast: setup WNS 245.8 ps TNS 0.0 ps, hold WNS 1.9 ps, ... unannotated 0: PASS
    FLAT PASS
