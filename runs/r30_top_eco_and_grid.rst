30. The top's ECO stage, crossings and grid, run 65
----------------------------------------------------

Run 65 continues run 64 (record 29) in a copy of its build. The top's tree stage was run again at
``0e72f8a`` (``make build/dcmp_engine/cts.odb THREADS=7`` in a second copy, 2,284 s) and wrote the
same ``cts.odb``, byte for byte, as run 62's at ``aa6f2a6``; so the fold of 7e82519 and the comment
of 39b6332 leave the tree as it was, and run 64's repair, global-route and route databases are what
``make`` builds at this commit.

**ECO stage** (``flow/eco.tcl``, the stage's own command run by hand at 7 threads, 8,866 s). The
measurement on run 64's extraction read setup +29.5 ps and hold -33.2 ps at SS on the ``clk`` to
``axil_clk`` crossing. That path, read with ``report_checks``: ``u_registers/acknowledge_data[14]``
is now clocked from the north-west entrance at 449.4 ps (SS, early), while
``u_axil_slave.s_axil_rdata[14]`` is clocked at 626.4 ps behind the ``axil_clk`` tree's chain of
delay buffers. Round 1 put 5 buffers on 3 slew nets and 75 hold buffers at 57 endpoints, routed 1,004
nets again (0 violations) and read setup +32.0 ps, hold -0.7 ps, no slew. Round 2 put 4 hold buffers,
routed 314 nets again (0 violations) and read ``met``.

**Sign-off of round 1** (a third copy, ``signoff run signoff/dcmp_engine.toml -j 7``, 5,485 s,
not recorded): ``SIGNOFF FAIL``, 26 passed, DRC and LVS among them; failed:

- slack: hold -0.74 ps at SS in both modes, ``acknowledge_data[7]`` to ``s_axil_rdata[7]``, the
  endpoint that round 2 mended;
- crossings: in shift, ``rst_n`` and ``axil_rst_n`` reach their synchronizers' first stages with no
  entry, since the reset entry named the functional mode alone and the shift mode no longer holds
  ``scan_en`` (``f27ec3d``). ``c9c1d31`` names both modes; ``--only crossings`` on the same layout
  then passed 5 of 5;
- ir: VSS 2.075% (14.5 mV at ``clkbuf_leaf_144_clk_regs``, 4.4 by 92.3 um in the west strip) against
  2%. The strip below y = 110 um read a flat 14.0 mV: pdngen ends the core grid's M8 straps 1.4 to
  4.0 um short of each partition's halo (2.4 um between the strip and the decoder), so the strip's M8
  pieces meet no M9 strap and the strip is fed along its M5 straps from its north end. ``fa9a51b``
  joins those gaps in the top's final stage with 382 M8 boxes; ``--only ir,grid`` on the same
  database then read VSS 1.628% and VDD 1.563% and passed;
- record: the figures differ from run 37's rows of ``runs/signoff.csv`` (cell area 3,976 um2,
  31,073 timed endpoints, 9 exceptions, 294,140 um of wire), since this run was not recorded.

**Final stage** of round 2's database at ``fa9a51b`` in the main build: 382 bridges; the
partitions' final stages ran again for the new line in ``flow/final.tcl`` and wrote the same
database, DEF, netlist and views (only the SPEF's date line differs).

**Sign-off of the final layout** (``make signoff-dcmp_engine SIGNOFF_FLAGS=--record
TOP_SIGNOFF_CORES=7``, DRC 5,733 s): ``SIGNOFF PASS dcmp_engine: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record``; setup +31.3 ps, hold +4.0 ps, 31,073 timed endpoints, cell area
3,976.2 um2. Picture: ``runs/img/dcmp_engine_run65_final.png`` (the final stage's picture, scaled by
``convert -resize 800x -colors 256``).

Not run to its end: B's top's sign-off. Not run: flat timing, the top's scan
shift, the targets script and B's top checks. The top's ``scan_en`` in shift was read by sign-off on
round 1 only as part of its slack check, which failed on hold alone.
