32. Port skew at the top, the tree stage's port-register balance, run 67
-----------------------------------------------------------------------

**The miss.** ``make signoff`` from a clean checkout of ``f5cade3`` (``THREADS`` at its default of 4)
failed sign-off's clock check at both tops, with the same figure on two machines:

::

    dcmp_engine:clocks:port_skew/func/SS/clk: 0.05702 ns (at most 0.05555), u_input_port/beat[50]$_DFF_P_/CLK
        at 0.4805, mean 0.5376; 25 of 382 port registers over
    dcmp_engine_b:clocks:port_skew/func/SS/clk: the same

That layout is not the one that run 66 signed off: run 66's top was built from run 60's partitions
(``THREADS=7``) by separate stage runs (records 28 to 31), and a route repeats exactly only at the same
thread count.

**Cause.** Two parts, both in the top's clock tree:

- The tree stage balanced the top's flops as a whole against the partitions, and each entrance's flops
  as a whole against the top's mean, but nothing held the engine's own port registers to their mean. It
  only reported the spread of a wider set (1,042 registers, the partitions' interface registers
  included), which sign-off does not judge.
- The global-route stage gave each entrance feed over 150 um a repeater after the tree stage had
  balanced it, so every balance had timed those feeds unrepeated, and the registers behind a repeated
  feed (the input port's among them) then came early.

Trial, in a scratch build outside the project (the top of this build's synthesis, placed against timing
views written from the partitions' tree-stage databases, the tree stage with the first form of the
balance below, the other stages as at ``f5cade3``): the balance brought the 376 port registers from
77.2 ps to 26.4 ps of their mean on the global route; after the global-route stage's three feed
repeaters and the detailed route, an extraction of that route read the input port's ``beat`` registers
about 47 ps early at SS (earliest ``u_drain/u_buffer/read_pointer[1]`` -48.1 ps, latest +21.3 ps) and
the earliest port register -50.7 ps at FF, in a session that computed the arrivals as the tree stage
does (``flop_arrival`` after ``extract_parasitics``; not sign-off).

**Mend.** ``12b55bb`` and ``01eaecd`` (specification, section Cells, layers and clock tree):

- the tree stage's last balance takes as port registers every register that a data input port reaches,
  or that reaches a data output port, through any logic, the clock, reset and scan ports aside (376 on
  ``clk``; sign-off counts 382, and the six between the two sets were not identified), groups them by
  the cell that drives their clock pins and, on a global route, moves each leaf more than 20 ps from
  their mean: an early one by a delay buffer ahead of its driver, sized on the placement estimate, a
  late one by feeding its driver from the ancestor of its clock net that brings it nearest, found by a
  halving search on global routes; up to six passes;
- an entrance fed over more than 150 um gets its repeater inside every trial of the feed search, so that
  the search and the balances after it time the feed as it is built; the global-route stage keeps only
  the removal of buffers that drive nothing, and now removes feed repeaters left without loads as well
  (the first route of run 67 stopped on ``DRT-0222`` at six of them).

**Run 67** is this build, from a clean ``build/`` at ``f5cade3``'s partitions and revision B's lane
(their scripts are unchanged since), with the top's stages at ``01eaecd`` and the global-route stage's
removal as committed with this record; every stage at ``THREADS=4``. It ran as separate ``make`` runs in
one build: a ``make -k -j3 signoff`` was stopped once the top's chain had waited for a job slot after its
floorplan, and the top then ran alone (``make final-dcmp_engine``) beside the partitions' checks.

- Partitions and revision B's lane, sign-off: ``SIGNOFF PASS dcmp_lane: 28 passed``, ``SIGNOFF PASS
  dcmp_decoder: 28 passed``, ``SIGNOFF PASS dcmp_lane_b: 30 passed``; the lane's route took 3,461 s and
  the decoder's 2,604 s. Own checks passed: scan shift of both partitions, four-state of the decoder and
  the engine, B's budget (240 of 250) and its bad input (251 of 250, failing as it must), ``eco-check``
  and ``eco-checker-bad-input``.
- The top's tree stage (2,327 s): 376 port registers, farthest 101.9 ps from their mean before the
  balance (``u_input_port/beat[2]``, late), 39.3 ps after the first pass and 35.0 ps after the second
  (``beat[3]``), global route at SS; six late leaves of the north-west region were left 21 to 35 ps late,
  no feed bringing them nearer. Global-route stage 421 s (ten empty buffers removed, four of them feed
  repeaters), route 3,573 s with 0 violations, ECO stage 4,960 s (one mend round: 28 cells added, 517
  nets routed again; a repeat for a pin without access point), final 36 s, GDS 30 s.
- The routed database in a session of its own (as in the trial above, not sign-off): 376 port
  registers, at SS mean 518.5 ps, earliest -20.2 ps (``u_drain/u_buffer/count[2]``), latest +31.4 ps
  (``u_input_port/beat[32]``); at FF mean 333.3 ps, earliest -28.0 ps, latest +40.2 ps, against 55.6 ps.
- Sign-off's clock check alone on the final layout (``signoff run signoff/dcmp_engine.toml --only clocks
  -v -j 8``, at ``5d8343c``): ``SIGNOFF PARTIAL``, the check passed:

::

    pass port_skew/func/SS/clk: 0.037441 ns (at most 0.05555), u_drain/u_buffer/count[2]$_SDFF_PN0_/CLK at 0.4987,
        mean 0.5361; 0 of 382 port registers over
    pass port_skew/func/TT/clk: 0.033072 ns (at most 0.05555), u_drain/u_buffer/count[2]$_SDFF_PN0_/CLK; 0 of 382 over
    pass port_skew/func/FF/clk: 0.037566 ns (at most 0.05555), u_input_port/beat[32]$_DFF_P_/CLK at 0.3735,
        mean 0.336; 0 of 382 port registers over
    pass slew/func/TT: 45.724 ps (at most 60), u_input_port/in_data[2]$_DFF_P_/CLK; 0 of 5563 pins over

Run 67's final top is ``runs/img/dcmp_engine_run67_final.png`` (the final stage's own picture,
``convert -resize 800x -colors 256``): the decoder at the west, the lanes in two rows, the band between
them.

The project's own checks on that layout (``make -k -j3 result-scan-shift-dcmp_engine result-flat-timing
result-targets``, at ``7402c51``) passed:

::

    flat func slow: setup WNS 19.9 ps TNS 0.0 ps, hold WNS 1.0 ps, clk arrival 534/589/650 ps, spread 115.5 ps, unannotated 0: PASS
    flat func fast: setup WNS 249.8 ps TNS 0.0 ps, hold WNS 7.4 ps, clk arrival 327/361/417 ps, spread 90.2 ps, unannotated 0: PASS
    flat shift slow: setup WNS 914.8 ps TNS 0.0 ps, hold WNS 1.0 ps: PASS
    flat shift fast: setup WNS 957.4 ps TNS 0.0 ps, hold WNS 7.4 ps: PASS
    SCAN PASS (24 chains); check_targets: all passed (each level)

The top's whole sign-off had not ended when this record was written, and revision B's top (``make
eco-top``, its sign-off and ``eco-top-check``) did not run on this layout, so neither top is signed off
at this commit. ``runs/signoff.csv`` keeps run 66's rows.
