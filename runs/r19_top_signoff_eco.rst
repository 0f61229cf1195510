19. The top's sign-off at 1.49:1, a clean run of the partitions, and the ECO stage's mend
----------------------------------------------------------------------------------------

The top of run 31
~~~~~~~~~~~~~~~~~

Run 31's top (record 17) was streamed to GDS and given its whole sign-off (``signoff run
signoff/dcmp_engine.toml -j 6``, with its partitions from runs 29 and 30). Its IR drop now meets the
top's 2% share on both rails, with the 6 um grid and the sources on strap crossings (5.82% VSS and
4.78% VDD at the 15 um grid, run 26). The worst nodes lie in the top's strip west of the decoder, at
y = 101 um, where the decoder's column is farthest from a source row:

::

    VDD  Worstcase IR drop: 1.30e-02 V   Percentage drop  : 1.86 %   (clkbuf_udecoder, 3.5, 101.8 um)
    VSS  Worstcase IR drop: 1.35e-02 V   Percentage drop  : 1.93 %   (FILLER_374_78, 4.8, 101.5 um)

Run 34 below has the same worst nodes at 12.26 and 13.12 mV, and its drop maps are
``runs/img/dcmp_engine_drop_vdd.png`` and ``dcmp_engine_drop_vss.png``. DRC, LVS,
routing, equivalence, gate-level simulation, the bench and the mutants pass, as do the die goals
(1.4898:1, 81,578 um2). Setup is met (+11.3 ps at SS). The misses:

::

    SIGNOFF FAIL dcmp_engine (not signed off): 24 passed; failed: ir, electrical; open: slack, clocks, levels, record
    fail slew/func/SS: 2 pins over; worst _2180_/Y 0.3287 ns (at most 0.32), place1441/Y 0.3217 ns
    fail hold/func/FF: -0.014976 ns, u_input_port/beat[34] to u_input_port/u_buffer.g_entry[0].entry[34]; 46 of 12385 endpoints
    fail port_skew/func/SS/clk: 0.059873 ns (at most 0.05555), u_input_port/beat[14] at 0.6022, mean 0.5424; 54 of 383 port registers over
    fail slew/func/TT: 99.012 ps (at most 60), u_output_port/last_sent/CLK; 1 of 5563 pins over
    fail dcmp_decoder: build/signoff/dcmp_decoder/report.json says FAIL       (levels)

The ``ir`` failure is the pending row that had nothing left under it. The input port's registers
come late at SS because the tree feeds the two north strip buffers over 203 and 233 um from the
centre of the die, and ``last_sent`` hangs on a level-4 net 90 um from its buffer. The input buffer's
first entry is clocked through a clock gate 100 um from the last delay buffer of its feed, 68 ps after
the ``beat`` registers that load it at FF, which is the hold miss.

A clean run of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff -j2 THREADS=6`` ran on a clean clone of ``3dc2a5f`` from 15:12. It was stopped after
three hours in the top's tree stage, to give the machine to the ECO runs below, since the top could
not have finished before the end of the working day. Everything up to there passed as before, with
the decoder's one hold miss:

::

    SIGNOFF PASS dcmp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN dcmp_decoder (not signed off): 25 passed; open: slack, record
        fail hold/func/FF: -0.001852 ns (at least 0), token_ready to token_ready_q$_SDFF_PN0_/D; 1 of 9250 endpoints
    scan-shift-dcmp_lane 0, scan-shift-dcmp_decoder 0, fourstate-dcmp_engine 0, fourstate-dcmp_decoder 0

The lock check is not applicable in a clone outside the project's folder. The lane's route took 131
minutes and the decoder's 100 on six threads each, with other runs beside them. The ECO stage of that
commit read the decoder's hold at +6.5 ps, 8.4 ps better than sign-off. Its constraints were read
before the parasitics, so the port delays counted from a register picked as nearest the mean arrival
without any wire. The stage now reads them after the parasitics, as sign-off does.

The ECO stage's mend
~~~~~~~~~~~~~~~~~~~~

Record 17 left the mend off, because a detailed route after an edit did not stay incremental. The
cause was the extraction in the same session, which changes the wires in memory. The stage now
measures in one session and mends in another, which reads the first one's SPEF and routes before any
extraction (specification, section Timing ECO). Three further faults showed up on the way:

- The decoder's first mend stopped at 20% of the router's first pass on ``[ERROR DRT-1231] Pin
  u_length_store.entry\[189\]$_DFF_P_/SE does not have access point``, a flop that no edit touched
  and no new cell was near. The lane's functional ECO stopped the same way at ``serve_rdata[10]/SE``.
  Routing that pin's net again got the decoder past it, so every scan-enable net is now routed again in
  an ECO, and a pin named by DRT-1231 is added and the session repeated.
- After a clean route the decoder's mend stopped on ``RSZ-0074`` while drawing its picture, because the
  resizer rebuilt parasitics from the incremental global route. Its database and SPEF were already
  written, and the final stage continued from them. The mend now replaces that estimate before it
  reads its extraction.
- The kernel stopped a decoder mend and the top's first mend for memory (both started with a raised
  OOM score while the clean run routed both partitions).

Run 33 is run 30's decoder mended with a 6 ps hold target on the flow's own extraction: 11 hold
buffers, 308 nets routed again, 53 minutes on four threads, no violation. Its sign-off still missed the
same endpoint, because the stage had read the constraints before the parasitics and saw
``token_ready`` at +4.3 ps (``fail hold/func/FF: -0.002043 ns ... token_ready to token_ready_q``).

Run 35 is the same mend with the constraints read after the extraction. The stage then read the
endpoint as sign-off does:

::

    eco: worst setup 11.9 ps, worst hold -2.0 ps, 0 slew violations on extracted parasitics
    eco: added 61 resized 0 moved 0 removed 0; 674 cells beside them; 1185 nets routed again

Run 34 is run 31's top mended in one round: six clock repeaters on the long wires, 1,017 hold buffers
for 430 endpoints under the 3 ps margin, five cells resized for slew, and 5,645 nets routed again (51
minutes on eight threads, 16.3 GB, no violation). The flow's extraction then read setup +9.8 ps and
hold -9.0 ps, where it had read +11.3 and -15.0 ps before.

Run 34's final stage and GDS ran at ``82eecae`` on run 33's decoder, and its sign-off (``-j 8``) was
stopped in DRC at 19:42 to give the cores to runs 35 and 36. Every check that had ended by then:

::

    PASS  lock, size, structure, design, equiv, parasitics, corners, crossings, grid, placement,
          coverage, bench, constrained, exceptions, sdc, routing, gatesim, power, macros, rtl, lvs, mutants
    FAIL  electrical   slew/func/SS: 2 pins over; worst _2180_/Y 0.3278 ns (at most 0.32), place1441/Y 0.3216 ns
    OPEN  slack        hold/func/FF: -0.008987 ns, u_output_port/m_axis_tdata[108]/QN to
                       u_drain/u_buffer/g_entry[0].entry[76]/SI; 28 of 12385 endpoints miss
    FAIL  clocks       (passes: the pending row had nothing left under it)
    FAIL  ir           (passes, VDD 1.75%, VSS 1.87%: the pending row had nothing left under it)
    not run: drc, levels, goals, record

The repeaters closed both clock misses. From ``signoff run --only clocks -v`` on the same database:

::

    pass port_skew/func/SS/clk: 0.050196 ns (at most 0.05555), u_input_port/in_data[25]/CLK at 0.4883, mean 0.5385
    pass slew/func/TT: 43.714 ps (at most 60), defer_count_q[15]/CLK; 0 of 5563 pins over
    pass port_skew/func/SS/axil_clk: 0.0012465 ns (at most 0.1111)

The input port now sits 50.2 ps early, where run 31 had it 59.9 ps late, so the strip's repeaters
overshoot by most of the margin on the other side. The hold miss moved to the drain buffer's first
entry, whose clock gate got a repeater and is now clocked later than the output port's registers that
load it through the scan chain and the data path. The mend's hold repair had seen these paths on the
global-route estimate.

Flat timing of the whole engine on runs 29, 33 and 34 (``flow/flat_timing.sh``) shows the same hold
miss and no other:

::

    flat func slow: setup WNS 11.0 ps TNS 0.0 ps, hold WNS 12.8 ps, clk arrival 518/582/640 ps, spread 122.0 ps, unannotated 0: PASS
    flat func fast: setup WNS 246.6 ps TNS 0.0 ps, hold WNS -9.0 ps, clk arrival 330/357/400 ps, spread 70.3 ps, unannotated 0: FAIL (hold)
    flat shift fast: hold WNS -9.0 ps: FAIL (hold)

At FF the decoder's registers are clocked at a mean of 360.5 ps, lanes 0 and 2 at 360.5 ps, lanes 1
and 3 at 352.2 ps and the top's own at 356.1 ps. The target script passes every item on run 34
(channels 10.03 um, keep-out, SLVT 17.3%, chains of 1,390 to 1,391 flops, ``check_targets: all
passed``), and the scan shift simulation passes on all 24 chains.

A second mend round on run 34 was started and stopped after five minutes, since the machine could not
hold it beside the two partition routes. The stage's rounds (commit ``37ddd7d``) have therefore not
been run yet.

Run 35: the decoder signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 35 mended run 30's routed decoder again, with the constraints read after the extraction (commit
``82eecae`` for the stage, six threads). The first session now read ``token_ready`` as sign-off does,
and the mend put 61 hold buffers on the endpoints under 6 ps:

::

    eco: worst setup 11.9 ps, worst hold -2.0 ps, 0 slew violations on extracted parasitics
    eco: added 61 resized 0 moved 0 removed 0; 674 cells beside them; 1185 nets routed again
    after the mend (flow's extraction): setup 17.4 ps, hold 8.0 ps; router 0 violations

The session ended while drawing its picture, as runs 33 and 34 had, after writing its database and
SPEF; the final stage, GDS and views were made from them in the development build, where run 35
replaces run 33. Its whole sign-off (``signoff run signoff/dcmp_decoder.toml -j 8 --record``) gave:

::

    SIGNOFF PASS dcmp_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=3596.7 ... power_mw=34.364 period_ns=1.111 setup_slack_ns=0.017433 hold_slack_ns=0.00871
    Percentage drop  : 0.23 %  (VDD)   0.25 %  (VSS)
    SCAN PASS          (four chains, on the final netlist)

The record item is not applicable in the run that writes ``runs/signoff.csv``.

Run 34's top was signed off against run 33's decoder, so its ``levels`` item still names that run.

Run 36: revision B's lane routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 36 is record 18's edit of run 29's lane (``make eco-lane FLOW_BUILD_DIR=... THREADS=8`` at
``37ddd7d``), now with every scan-enable net routed again. A first try on four threads was stopped by
the kernel for memory after 50 minutes. The second routed past the scan-enable pins:

::

    eco: added 74 resized 0 moved 0 removed 9; 689 cells beside them; 1344 nets routed again
    [INFO DRT-0199]   Number of violations = 4795.     (first pass, 27 minutes on eight threads)
    [INFO DRT-0199]   Number of violations = 410.
    [INFO DRT-0199]   Number of violations = 6.
    lane_budget: added and moved 74 of 250: PASS       (moved 0, resized 0, removed 9)

The ECO script wrote B's database, DEF, netlist and SPEF, and then stopped on a segmentation fault in
OpenSTA (``sta::Sta::delaysInvalidFromFanin``) while reading the constraints for its own timing
report, so that report is missing and B's timing comes from sign-off alone. The router's report
(``eco_drc.rpt``) is empty. B's GDS was streamed with ``flow/gds.py`` and its sign-off run with
``signoff/dcmp_lane_b.toml``:

::

    PASS  equiv        6 of 6 items passed       (B's routed netlist against B's synthesized netlist)
    FAIL  frozen       3 of 5 items passed
            fail placement: 9 changes: _05306_ (removed), _08329_ (removed), ... and 4 more
            fail clock_tree: 1 changes: defer_hold$_SDFF_PN0_ (added)
    FAIL  slack        34 of 36 items passed
            fail setup/func/SS: -0.49347 ns, u_serve_queue.count[0]$_SDFF_PN0_/QN to
                 g_bank[0].u_port.u_sram/u_macro/wd_in[5]; 414 of 10683 endpoints miss
            fail setup/func/TT: -0.025543 ns, the same path; 100 endpoints miss
    PASS  size, structure, grid, placement, electrical, parasitics, crossings, corners, design,
          macros, lvs, exceptions, clocks, constrained, sdc, coverage
    PASS  routing, rtl, bench, power, drc, ir, gatesim, mutants
    ERROR goals        (the budget's formula had been written as the figure's name)
    ERROR record       (runs/signoff.csv has no row for revision B)
    figures: synth_cells=24136 cell_area_um2=4024.9 power_mw=22.084 setup_slack_ns=-0.49347 hold_slack_ns=0.004998
    SIGNOFF FAIL dcmp_lane_b (not signed off): 26 passed; failed: frozen, slack, goals, record

The ``frozen`` misses are exactly the ECO's own changes, which the configuration did not yet list
(design review, C5). They now stand under ``except`` with their reason, and ``signoff run
--only frozen,goals`` on the same database passes both, with the budget as a goal:

::

    PASS  frozen       6 of 6 items passed
    pass eco_cells: 74 (at most 250)
    figures: cells_added=74 cells_removed=9 cells_resized=0 cells_moved=0 nets_rerouted=1323 eco_cells=74

The setup miss is the patch's own doing. Replacing one net a round strings the new gates behind A's
existing ones, so the path from the serve queue's count to an SRAM's write data now runs through about
twenty gates and nets of fanout 11 to 24, 1.80 ns against 1.11 ns. B's own synthesized cone of these
sinks is shallow. The patch generator must weigh depth as well as cells (copy B's cone of the grants
where a chain of replacements grows deep), and the ECO script must repair the new nets' fanout; both
stay within the budget, since the 256 write-data sinks share a few grant nets.
