21. Revision B's lane timing within the ECO budget (run 38)
----------------------------------------------------------

Run 36 routed B's lane cleanly but missed setup by 493.5 ps at SS. We first reproduced the miss
without the hour of detailed routing: ``make eco-lane ECO_ROUTE=0`` writes the placed edit, and the
new ``make eco-timing`` times it at SS, TT and FF in an OpenROAD session of its own
(``eco/lane_timing.tcl``). On placement estimates run 36's edit read -490.8 ps at SS, TNS
-162.5 ns and 414 failing endpoints, which is sign-off's figure to within 3 ps. The same session on
revision A read +55.4 ps on estimates and +43.6 ps on A's extraction, so the estimate is about 12 ps
optimistic at SS.

Cause
~~~~~

The patch generator replaces one net of A a round and builds the new function from copies of B's
gates on top of A nets of the same function. A later round can then move the loads of a net inside the
cone of a net that an earlier round reused. The sinks still come out right, but the earlier round's
new gates now read A logic that carries the later round's replacement, so the replacements string one
behind another. Counting logic levels from the leaves (buffers included), the changed sinks were about
ten levels deeper than in A or in B's own synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 14 14

   * - Changed sinks
     - A
     - B
     - Run 36's patch
     - New patch
   * - SRAM write data ``wd_in``
     - 13
     - 13
     - 23
     - 14
   * - SRAM address ``addr_in``
     - 11
     - 13
     - 22
     - 15
   * - SRAM write strobe ``we_in``
     - 12
     - 12
     - 23
     - 14
   * - serve queue entries
     - 15
     - 17
     - 24
     - 14
   * - serve queue count
     - 14
     - 15
     - 23
     - 13
   * - serve queue clock-gate enable
     - 11
     - 12
     - 20
     - 9
   * - writers' state
     - 14
     - 15
     - 25
     - 16

The deep nets that the early rounds' gates read no longer have the function of the B net they stood
for when they were chosen, so rebuilding those inputs alone was not possible. The new gates are also
B's masters, picked by synthesis for B's loads. With the depth mended but nothing sized, one NOR3x1
drove 73 pins of a write-data select at a slew of 767 ps, and setup still read -478.2 ps at SS.

Fix
~~~

``eco/lane_patch.py`` now reuses a net only if it is no more than two levels deeper than the B net it
stands for, and after the rounds it checks every sink against the deeper of A and B plus two levels.
For a sink over that limit, a net in its cone that has the function of one of B's nets gets its loads
moved to B's cone of that net, built again on shallow nets. The net that most deep sinks share goes
first. The pass rebuilt 50 nets. The first one had 413 deep sinks behind it, 15 took an existing
shallow net and cost no cell, and 26 single address bits cost 63 of the pass's 89 cells. Seven gates of the rounds were left without
a load, and 155 gates of A, 146 more than before. The patch adds 156 cells and removes 155. Every sink
agrees with B in simulation, and z3 proves the 416 sinks that the edit reaches and 363 reused nets
equal to B. A first version took the depth pass's candidates from a set, so two runs chose differently
(162 and 156 cells added). They are now taken in name order, and a run under another hash seed wrote
the same edit list.

``eco/lane_eco.tcl`` then sizes the new cells on the placement estimate before ``eco_end``:
``repair_design`` with every net of A held, then ``repair_timing`` with sizes and pin swaps, and in
short rounds with buffers as well until the margin of 10 ps or 240 cells added. Cells of A stay held,
but for the loads of new nets, since a buffer cannot go ahead of a held load. A cell of A that the
repair resized keeps its new size only if the new footprint fits at its old origin, and it is then
locked there. Otherwise it gets its old size at LVT, which has the old footprint. A second repair
then works on the new cells alone, in run 38 with sizes only. Three things did not work. The unbuffer move took out
buffers of A that loaded new nets, and the session stopped. Unbounded, the buffers took the ECO to 265
cells added, and ``-max_buffer_percent`` did not bound them. Sizes alone left -63.4 ps.

The new flop ``defer_hold`` now takes the scan-enable branch of ``op_ready``, where it had the
``scan_en`` port's own net. On the port net it missed hold by 27.6 ps at FF, ahead of the buffers that
the other flops sit behind.

The ECO script's own timing report after extraction had stopped on a segmentation fault in OpenSTA
(``delaysInvalidFromFanin``, record 19). The cause is the SDC's ``set_load 10 [get_ports *]``. Once
the timing graph is built, it reaches the supply ports, which have no vertex. The script now reads the
constraints before the edit, and the report is left to ``make eco-timing``, which ``make eco-lane`` runs
after the GDS.

Results
~~~~~~~

The edit of run 38 (commit ``dbff1fa``, ``make eco-lane THREADS=8`` steps run by hand under
``choom -n 600``) applied, sized and legalized as on the placed runs before it:

::

    eco: 156 cells added and 155 removed from build/eco/dcmp_lane/edits.txt
    eco: before sizing, setup -478.2 ps at slow
    eco: after the first repair, setup 25.3 ps at slow
    eco: sizing resized 36 new cells and 48 of A and added 20 buffers
    eco: after sizing, setup -6.2 ps at slow
    eco: added 176 resized 48 moved 0 removed 155; 1477 cells beside them; 2378 nets routed again

The detailed route did not finish. Its first pass left 5,937 violations after 18.6 minutes and the
second 694, and the third stopped on a pin that no edit touched, 23 um from the nearest new cell:

::

    [ERROR DRT-1231] Pin u_op_fifo/head_data\[24\]$_DFF_P_/D does not have access point
    elapsed 2925.81 s, peak memory 13597316 kB

So run 38 has no routed database, SPEF, GDS or sign-off. The figures below are the placement estimate
of the same edit (``make eco-lane ECO_ROUTE=0`` and ``make eco-timing``). The estimate read revision
A's setup 11.8 ps better than A's extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 16 20 18 18

   * - Figure
     - Run 36, sign-off
     - Run 36's edit, placement estimate
     - Run 38, placement estimate
     - ``811babd``, placement estimate
   * - setup at SS
     - -493.5 ps
     - -490.8 ps
     - -13.0 ps
     - -3.1 ps
   * - setup at TT
     - -25.5 ps
     - -19.8 ps
     - +287.4 ps
     - +291.9 ps
   * - setup at FF
     - not read
     - +231.2 ps
     - +351.1 ps
     - +351.1 ps
   * - setup TNS at SS
     - -167 ns
     - -162.5 ns
     - -0.18 ns
     - -0.003 ns
   * - failing setup endpoints
     - 414
     - 414
     - 35
     - 1
   * - hold at SS, TT, FF
     - +5.0 ps (FF)
     - -43.1, -31.0, -27.6 ps
     - +28.6, +17.0, -4.3 ps
     - +28.6, +17.0, -4.3 ps
   * - cells added, moved, resized, removed
     - 74, 0, 0, 9
     - 74, 0, 0, 9
     - 176, 0, 48, 155
     - 182, 0, 48, 155

The hold at FF of -4.3 ps is revision A's own path (``g_writer[1].u_writer.stored[44]`` to bank 3's
SRAM), which reads -4.3 ps on A's estimate too and +5.3 ps on A's extraction. The worst setup path now
runs from ``u_serve_queue.count[2]`` through ``_08707_`` (NAND2x1, fanout 28), ``eco_cell_46`` to
``eco_cell_53``, A's ``place1249`` and ``_10229_``, then ``eco_cell_6`` and ``eco_cell_5`` (NOR3x2,
buffered to 20 loads) to ``g_bank[1]``'s ``wd_in[52]``. Two replacements still follow each other
there, since the write data's depth of 15 levels is within the limit of A's 13 plus two.

After run 38 the second repair got the same bounded buffer rounds as the first (commit ``811babd``).
On the placed edit it then read 11.4 ps in its own session, and ``make eco-timing`` gave:

::

    slow     setup     -3.1 ps  hold   28.6 ps  setup TNS       -3.1 ps
    typical  setup    291.9 ps  hold   17.0 ps  setup TNS        0.0 ps
    fast     setup    351.1 ps  hold   -4.3 ps  setup TNS        0.0 ps
    lane_budget: added and moved 182 of 250: PASS       (moved 0, resized 48, removed 155)

This version has not been routed. ``make eco-check ECO_ROUTE=0`` passes on its placed netlist as
well (4 chains, 20,000 cycles, 0 differences).

``make eco-budget`` on run 38's placed edit gives ``added and moved 176 of 250: PASS`` (48 cells of A
resized in place, 155 removed), and ``make eco-budget-bad-input`` fails on 251 added cells as it must.
``make eco-check ECO_ROUTE=0`` passes on run 38's placed netlist:

::

    scan_tb: 4 passed, 0 failed
    compare_tb: 20000 cycles, 8888 with defer_hold set, 0 differences
    lane_compare: PASS

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The detailed route stopped on DRT-1231 at ``u_op_fifo/head_data[24]/D``. The ECO stage's answer
  to this (record 19) is to route that pin's net again as well, which ``eco_end`` does for the pins in
  ``ECO_ACCESS_PINS``, so the next try is
  ``ECO_ACCESS_PINS='u_op_fifo/head_data\[24\]$_DFF_P_/D' make eco-lane THREADS=8``. It was not
  started, since its hour would not have left time for sign-off. The lane's ECO script does not yet
  repeat itself on this error as ``flow/eco.tcl`` does.
- B's sign-off (``signoff run signoff/dcmp_lane_b.toml``) was not run, since there is no routed
  database. Its frozen exceptions now list the 155 removed gates and ``defer_hold``. Whether the
  frozen placement item accepts the 48 cells of A that were resized and locked at their origins is
  unchecked.
- Setup at SS is still 3.1 ps short on the estimate with the buffer rounds in the second repair, and
  the estimate was 11.8 ps optimistic on revision A, so about -15 ps can be expected on the
  extraction. A depth limit at A's own depth for the write data has not been tried.
- The budget leaves 74 cells, and the depth pass spends 63 cells on 26 single address bits.

Run 39: the route
~~~~~~~~~~~~~~~~~

Run 39 is the edit of commit ``811babd`` (182 cells added, 48 of A resized in place, 0 moved, 155
removed) routed with the pin's net of run 38's DRT-1231 routed again (``make eco-lane THREADS=8`` at
``b4789fd``, 72 minutes, 13.6 GB, router 0 violations). Its first attempt stopped at once, because
``ECO_ACCESS_PINS`` lost the escapes of its bus bits when read as a Tcl list, and ``eco_end`` now tries
both forms. The ECO's own timing on the extraction:

::

    slow     setup    -11.3 ps  hold   28.2 ps  setup TNS      -63.1 ps
    typical  setup    294.6 ps  hold   15.0 ps  setup TNS        0.0 ps
    fast     setup    350.3 ps  hold    5.1 ps  setup TNS        0.0 ps
    lane_budget: added and moved 182 of 250: PASS

``make eco-check`` passes (scan shift on 4 chains; 20,000 cycles, 0 differences against B's
synthesized netlist). B's sign-off (``signoff run signoff/dcmp_lane_b.toml -j 6``) passes the frozen
check with the 48 resized cells of A at their origins, equivalence and LVS, and misses setup by 11.3
ps at SS on 15 endpoints, all into the SRAMs' write data:

::

    fail setup/func/SS: -0.01133 ns (at least 0), g_writer[1].u_writer.index[1]$_DFFE_PP_/QN to
      g_bank[2].u_port.u_sram/u_macro/wd_in[16]; 15 of 10683 endpoints miss, by 0.06315 ns in all

The worst path ends in A's own ``_09878_``, an OAI21x1 that drives the macro pin through 15.8 fF at
257 ps slew (169 ps of delay), behind A's ``place1152`` BUFx3 with a fanout of 26. Sizing these last
drivers in place, within the frozen placement, is the next step; it was not run.

Revision B's top
~~~~~~~~~~~~~~~~

``make eco-top`` wrote B's lane views from run 39 (its LEF is byte-identical to A's, and its port
registers' mean clock arrival at SS is 203.05 ps against A's 202.65 ps), copied run 37's top and
streamed its GDS around B's lane. A partial sign-off of B's top (``signoff run
signoff/dcmp_engine_b.toml --only frozen,slack,clocks,electrical,levels,equiv``) passes equivalence,
max slew and capacitance, the clocks, and timing in every mode and corner (setup +10.6 ps at SS, hold
+1.9 ps at FF with B's lane views), and its levels item is open because B's lane is. The frozen check
first stopped with ``frozen.start is the final layout itself``, since B's database is a copy of A's.
With A's DEF as the start it passes all 7 items. B's whole top sign-off, with DRC, LVS and IR, was
not run.

The hand-off script ran once on these layouts: the engine's views of both revisions were written by
the abstract stage, one corner a session, and ``python3 flow/handoff.py --run dcmp_lane=29 --run
dcmp_decoder=35 --run dcmp_engine=37 --run dcmp_lane_b=39`` collected 66 files of both revisions
(832 MB) with their manifest. ``make handoff`` itself was not run, since its ``layout`` prerequisite
would rebuild a development build that has no stamps.
