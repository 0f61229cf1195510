====
Runs
====

Every run that decided something is listed here, failed ones too. Up to run 10, slack is at the SS
corner with ideal clocks and placement parasitics, and overflow is from the placement stage's congestion
estimate. Runs 11 and 12 give the whole sign-off run's figures on the extracted layout (setup at SS,
hold at FF) and the router's own violation count; run 13 gives the top's figures after repair with
propagated clocks and placement parasitics, and runs 16, 17 and 19 the top's first estimate at global
routing, before that stage's repair, and run 23 the top's at global routing after its repair round.
Runs 18, 20 to 22, 24 to 27, 29 and 30 are whole sign-off runs like 11 and 12; the DRC column counts
sign-off's markers. Run 38 gives revision B's ECO on placement parasitics with propagated clocks
(setup at SS, hold at FF), since its route did not finish. ``runs/signoff.csv`` is generated:
``signoff run --record`` writes each level's rows, and no row is written by hand; the rows of a level
whose layout at the commit has not passed its sign-off are deleted, so at run 70 the file holds the
lane's, the decoder's and B's lane's rows and none for the tops.

.. list-table::
   :header-rows: 1
   :widths: 6 12 22 10 12 8 9 8 13

   * - Run
     - Level
     - Stage reached and RTL
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - all
     - first synthesis (record 1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
   * - 2
     - decoder
     - placement, first decoder RTL
     - -1,639.5
     - -2,242,065
     - +10.3
     - not read
     - n/a
     - 3,161 (synthesis)
   * - 3
     - decoder
     - placement, loop fixes and scan_en tree (commit 01619f3)
     - +25.9
     - 0
     - +10.3
     - 0
     - n/a
     - 3,491
   * - 4
     - lane
     - placement, DEFER_DEPTH 16, first lane RTL
     - -142.8
     - -21,188
     - +10.2
     - not read
     - n/a
     - 3,572 (synthesis)
   * - 5
     - lane
     - placement, DEFER_DEPTH 12, per-byte selects registered (commit 01619f3)
     - +51.1
     - 0
     - +10.2
     - 0
     - n/a
     - 3,641
   * - 6
     - top
     - placement with partition views, first top RTL
     - -1,294.3
     - -54,713
     - -1,282.5
     - 0
     - n/a
     - 3,600
   * - 7
     - top
     - testbench on RTL, eleven runs (commit 8795180)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FIGURE bytes_per_kcycle 1352
   * - 8
     - top
     - placement, corrected partition views, scan_en held low in func (commit 8795180)
     - +76.1
     - 0
     - +10.3
     - 0
     - n/a
     - 3,531
   * - 9
     - lane
     - placement, scan_en held low in func (commit 8795180)
     - +82.4
     - 0
     - +10.2
     - 0
     - n/a
     - 3,623
   * - 10
     - decoder
     - placement, scan_en held low in func (commit 8795180)
     - -45.1
     - -74.7
     - +10.6
     - 0
     - n/a
     - 3,491
   * - 11
     - lane
     - GDS and whole sign-off, chains by clock leaf (commit 0192545)
     - +33.5
     - 0
     - +6.5
     - 0
     - 0 (router 0)
     - 4,010
   * - 12
     - decoder
     - GDS and whole sign-off (commit 0192545)
     - +26.0
     - 0
     - +3.8
     - 0
     - 0 (router 3)
     - 3,635
   * - 13
     - top
     - clock tree balanced by hand, repair; global route overflows (commit 0192545)
     - +20.9
     - 0
     - +5.6
     - 10,858
     - n/a
     - see record 8

   * - 14
     - top
     - scan and clk in the north-west region; global-route probe overflows (commit b447c56, record 9)
     - n/a
     - n/a
     - n/a
     - 6,464
     - n/a
     - see record 9
   * - 15
     - lane
     - ECO on the routed lane to split a slow clock leaf; detailed routing not incremental, stopped (record 10)
     - n/a
     - n/a
     - n/a
     - 0
     - 612,307 (stopped)
     - n/a
   * - 16
     - top
     - every west pin in the north-west region; global route, before its repair (record 9)
     - -25.0
     - n/a
     - -173.7
     - 0
     - n/a
     - see record 9
   * - 17
     - top
     - partition root and repeaters; global route, before its repair (record 9)
     - -10.5
     - n/a
     - -120.5
     - 0
     - n/a
     - see record 9
   * - 18
     - decoder
     - flat synthesis, three resets; GDS and whole sign-off (commit b31ec7a, record 10)
     - +37.3
     - 0
     - +5.6
     - 0
     - 0 (router 3)
     - 3,553
   * - 19
     - top
     - partition feeds along the corridors; global route, before its repair (commit 5cdb7f8, record 9)
     - -14.3
     - n/a
     - -35.8
     - 0
     - n/a
     - see record 9
   * - 20
     - top
     - tree from the rebuilt decoder's views, no global-route repair; GDS and whole sign-off (commit 7394830, record 11)
     - +16.1
     - 0
     - -36.8
     - 0
     - 309 (router 0)
     - 3,799
   * - 21
     - lane
     - leaves wider than 50 um split; GDS and whole sign-off (commit f0e8cdc, record 11)
     - +44.4
     - 0
     - +5.7
     - 0
     - 0 (router 0)
     - 4,018
   * - 22
     - decoder
     - leaves wider than 50 um split; GDS and whole sign-off (commit f0e8cdc, record 11)
     - +31.5
     - 0
     - +5.3
     - 0
     - 0 (router 3)
     - 3,560
   * - 23
     - top
     - tree balanced on a global route with the west strip's feed; repair with a 15 ps hold margin and one round at global route, on run 20's placed database (development, commit 4f72354, record 12)
     - +3.4
     - 0
     - -7.5
     - 0
     - n/a
     - 3,801
   * - 24
     - lane
     - clean make signoff: GDS and whole sign-off (commit d932807, record 12)
     - +44.4
     - 0
     - +5.7
     - 0
     - 0 (router 0)
     - 4,018
   * - 25
     - decoder
     - clean make signoff: GDS and whole sign-off (commit d932807, record 12)
     - +31.5
     - 0
     - +5.3
     - 0
     - 0 (router 3)
     - 3,560
   * - 26
     - top
     - clean make signoff: tree on a global route, GDS and whole sign-off (commit 7542556, record 12)
     - -31.4
     - -35.2
     - -9.2
     - 0
     - 0 (router 0)
     - 3,853
   * - 27
     - lane
     - 1.49:1 outline, 6 um grid; GDS and whole sign-off (record 17)
     - +46.9
     - 0
     - +5.5
     - 0
     - 0 (router 0)
     - 4,015
   * - 28
     - decoder
     - 1.49:1 outline, 6 um grid; GDS, sign-off on a database saved after extraction (record 17)
     - +27.6
     - 0
     - +5.5
     - 0
     - 7,069 M2 min-area (extraction)
     - 3,591
   * - 29
     - lane
     - tree stage again: leaf buffers back at their flops, repeated split; GDS and whole sign-off (record 17)
     - +43.6
     - 0
     - +5.3
     - 0
     - 0 (router 0)
     - 4,019
   * - 30
     - decoder
     - tree stage again; GDS and whole sign-off (record 17)
     - +11.9
     - 0
     - -1.4
     - 0
     - 0 (router 0)
     - 3,592
   * - 31
     - top
     - 1.49:1 outline; partitions balanced on the global route; detailed route, ECO stage's measure (record 17)
     - +11.3
     - 0
     - -15.0
     - 0
     - n/a (router 0)
     - 3,785
   * - 32
     - lane
     - revision B's ECO on run 29's routed lane: 74 cells added, legalized; detailed route stopped in its first pass (record 18)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (router stopped at 655)
     - 4,025

   * - 33
     - decoder
     - run 30 after the ECO stage's mend, 11 hold buffers on the flow's extraction (record 19)
     - +11.0
     - 0
     - -2.0
     - 0
     - 0 (router 0)
     - 3,593
   * - 34
     - top
     - run 31 after one mend round: 6 clock repeaters, 1,017 hold buffers, 5 cells resized (record 19)
     - +9.8
     - 0
     - -9.0
     - 0
     - not run (router 0)
     - 3,866
   * - 35
     - decoder
     - run 30 mended with the constraints read after the extraction, 61 hold buffers (record 19)
     - +17.4
     - 0
     - +8.7
     - 0
     - 0 (router 0)
     - 3,597
   * - 36
     - lane
     - revision B's ECO on run 29's lane (as run 32), routed with every scan-enable net (record 19)
     - -493.5
     - -167,100
     - +5.0
     - 0
     - 0 (router 0)
     - 4,025
   * - 37
     - top
     - run 34 after mend rounds 2 to 5 of the ECO stage, decoder of run 35 (record 22)
     - +10.4
     - 0
     - +1.9
     - 0
     - 0 (router 0)
     - see record
   * - 38
     - lane
     - revision B's ECO with the patch's depth pass and the new cells sized, placement estimate; the
       detailed route stopped on DRT-1231 (record 21)
     - -13.0
     - -182
     - -4.3
     - n/a
     - not run
     - not read
   * - 39
     - lane
     - revision B's ECO of ``811babd`` on run 29's lane, routed with run 38's DRT-1231 pin (record 21)
     - -11.3
     - -63
     - +5.1
     - 0
     - 0 (router 0)
     - see record
   * - 40
     - lane
     - revision B's ECO of ``f88af90`` on run 29's lane, routed after one DRT-1231 retry, then two
       LVT swaps in place by ``eco/lane_vt.tcl`` of ``675866a`` (record 23)
     - +4.9
     - 0
     - +4.8
     - 0
     - 0 (router 0)
     - see record
   * - 41
     - top
     - run 31's route through the ECO stage of ``675866a``: one mend round, met (record 23)
     - +12.3
     - 0
     - +0.1
     - 0
     - 0 (router 0)
     - see record
   * - 42
     - top
     - revision B's top: run 37's top with run 40's lanes (``make eco-top``), whole sign-off (record 23)
     - +10.2
     - 0
     - +1.9
     - 0
     - 0 (router 0)
     - see record
   * - 43
     - lane, decoder
     - ``make release`` from a clean clone of ``2a420c8``: the decoder to its final views (one mend
       round), the lane to its route; stopped when its sign-offs ended with SIGNOFF ERROR (record 24)
     - +26.9 (decoder, before its mend)
     - 0
     - -1.0 (decoder, before its mend)
     - not read
     - 0 (router 0)
     - not read
   * - 44
     - lane
     - run 43's placed lane through the changed tree, repair and global-route stages of ``a883d3d``, routed
       and measured as the ECO stage does (record 24)
     - +49.9
     - 0
     - +6.7
     - not read
     - 0 (router 0)
     - not read
   * - 45
     - decoder
     - as run 44, for run 43's placed decoder (record 24)
     - +25.1
     - 0
     - +4.6
     - not read
     - 0 (router 0)
     - not read
   * - 46
     - top
     - run 31's chain database through the changed repair and global-route stages of ``a883d3d``, routed
       and measured as the ECO stage does (record 24)
     - +47.8
     - 0
     - -5.3
     - not read
     - 0 (router 0)
     - not read

   * - 47
     - lane
     - run 44's repair database through the global-route stage of ``c24a5da`` (hold to 15 ps) and the
       route, measured as the ECO stage does; the ECO stage of ``f41e7fc`` finds nothing to mend
       (record 25)
     - +48.2
     - 0
     - +10.0
     - 0
     - 0 (router 0)
     - 4,040 (sign-off PASS)
   * - 48
     - decoder
     - as run 47, from run 45's repair database (record 25)
     - +21.6
     - 0
     - +6.5
     - 0
     - 0 (router 0)
     - 3,615 (sign-off PASS)
   * - 49
     - top
     - run 46's repair database through the global-route stage of ``f41e7fc`` (two rounds, hold to
       16 ps) and the route; the ECO stage's threshold swaps took hold from -0.14 to +3.3 ps; figures from
       its sign-off (record 25)
     - +54.8
     - 0
     - +3.3
     - 0
     - 0 (router 0)
     - 3,869 (sign-off: only the record check fails, record 25)
   * - 50
     - lane
     - ``make signoff`` from a clean clone of ``d31c378``, 7 threads; nothing to mend (record 26)
     - +48.2
     - 0
     - +10.0
     - 0
     - 0 (router 0)
     - 4,040 (sign-off PASS)
   * - 50
     - decoder
     - as the lane; two threshold swaps in the ECO stage (record 26)
     - +19.9
     - 0
     - +9.6
     - 0
     - 0 (router 0)
     - 3,615 (sign-off PASS)
   * - 50
     - top
     - route, with the partitions of run 50; ECO stage's measure, then a mend round stopped at the
       session's end (record 26)
     - +12.9
     - 0
     - -1.5
     - 0
     - 0 (router 0)
     - n/a
   * - 50
     - lane B
     - ECO on run 50's lane: failed the final placement check after its second route (record 26)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 52
     - top
     - run 50's global-route stage replayed alone from its repair database with time stamps, scripts of ``7cb2210``: 4,614 s, 66 minutes of it in hold repair (record 27)
     - as run 50
     - n/a
     - as run 50
     - 0
     - n/a
     - n/a
   * - 53
     - top
     - run 50's chains database with the new partition views, through the global-route stage (15 ps margin, sizing, every repair on the global routes), route and ECO stage; hold -10.9 ps after the route, 7 swaps to -2.6 ps, mend round stopped (record 27)
     - +27.0
     - 0
     - -2.6 after the swaps
     - 0
     - 0 (router 0)
     - n/a
   * - 54
     - top
     - as 53 with every repair of the global-route stage on the annotated routes: 457 s, a new global route of its result read setup -3.9 ps and three slews of 530 to 556 ps; stopped in its route (record 27)
     - -3.9
     - n/a
     - +5.5
     - 0
     - n/a
     - n/a
   * - 55
     - top
     - as 53 with the hold repair on the annotated routes: global-route stage 956 s, route, ECO stage with 13 swaps, met (record 27)
     - +14.0
     - 0
     - +2.4
     - 0
     - 0 (router 0)
     - 3,899 at global route
   * - 56
     - lane B
     - ECO on run 50's lane with every signal net routed again; stopped after its third route iteration (record 27)
     - n/a
     - n/a
     - n/a
     - n/a
     - 707 router violations left
     - n/a
   * - 57
     - lane B
     - ECO at ``241379a``'s scripts on run 50's lane with the pin of ``eco/access_pins.txt``: one attempt, 5,158 s, 240 cells added, 0 moved; two LVT swaps (record 27)
     - +5.7
     - 0
     - +10.3
     - n/a
     - 0 (router 0)
     - n/a
   * - 58
     - top
     - as 55 with a 16 ps margin and 12 ps more behind clock repeaters: global-route stage 815 s, route 5,127 s, hold -11.3 ps after it, one swap to -0.9 ps, mend round stopped; not kept (record 27)
     - +6.9
     - 0
     - -0.9 after the swap
     - 0
     - 0 (router 0)
     - 4,035 at global route
   * - 59
     - lane
     - run 50's repair database through the global-route stage of ``2c591e6``: the same database, byte for byte, as run 50's (record 27)
     - as run 50
     - as run 50
     - as run 50
     - 0
     - n/a
     - n/a
   * - 60
     - lane
     - ``make signoff`` from a clean clone of ``f27ec3d``, the shift mode timing ``scan_en``: route 4,709 s, nothing to mend; ``SIGNOFF PASS``, 27 passed, ``scan_en`` +4.363 ns at SS in shift (record 28)
     - +48.2
     - 0
     - +10.0
     - 0
     - 0
     - 4,040.3
   * - 60
     - decoder
     - as the lane: route 3,575 s, one threshold swap for hold; ``SIGNOFF PASS``, 27 passed, ``scan_en`` +4.440 ns (record 28)
     - +20.6
     - 0
     - +9.4
     - 0
     - 0
     - 3,615.4
   * - 60
     - lane B
     - ECO on run 60's lane: one attempt, 5,018 s, 240 cells added, 0 moved, two LVT swaps; ``SIGNOFF PASS``, 29 passed, at ``2f9d004`` (record 28)
     - +5.7
     - 0
     - +10.3
     - 0
     - 0
     - 4,051.5
   * - 60
     - top
     - as the lane: global-route stage 765 s (624 and 1,027 hold buffers) ending at setup -32.6 ps, route 6,002 s; ECO stage: 4 slews, mend session stopped on GRT-0703; not signed off (record 28)
     - -144.5
     - -3,611.9
     - -48.0
     - 0
     - 0 (router 0)
     - 4,077.7 at global route
   * - 61
     - top
     - global-route stage in a copy of run 60's build, the north-west region's clock entrances alone (not committed in that form): tree stage 2,234 s, port registers within 26.4 ps of their mean; repair stage at the figures given, 2,516 hold buffers; the global-route stage's first incremental route ran over an hour and was stopped (record 29)
     - +17.3 at repair
     - 0
     - +10.6
     - not reached
     - n/a
     - 3,926.3 at repair
   * - 62
     - top
     - as run 61 at ``aa6f2a6``: the gates' delay chains and delay buffers in the tree stage (2,339 s, port registers within 36.2 ps), the strip's stray cells moved before the global route; global-route stage 678 s, 344 and 15 hold buffers, six slews of 352 to 375 ps on the entrance feeds; route stopped at once on DRT-0222 (record 29)
     - +9.6
     - 0
     - +14.1
     - 0
     - n/a
     - 3,942.3 at global route
   * - 63
     - top
     - tree stage with a repeater on each long entrance feed inside the feed search (not committed): stopped in the search on GRT-0228 (record 29)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 64
     - top
     - run 62's repair database through the global-route stage at ``3a5f29b``: ten entrance feeds repeated, one buffer that drove nothing removed; 666 s, 712 and 10 hold buffers, +13.7 ps setup and +14.4 ps hold, no slew violation; route 3,131 s at 14 threads, 0 violations; ECO stage's measurement on the extraction at the figures given (hold -3.8 ps at FF, -33.2 ps at SS on the ``clk`` to ``axil_clk`` crossing), six slews; its mend round was stopped in its detailed route at the session's end (record 29)
     - +29.5
     - 0
     - -33.2
     - 0
     - n/a (router 0)
     - 3,969.7 at global route
   * - 65
     - top
     - run 64's route through the ECO stage (two mend rounds, 8,866 s, ``met``); round 1's sign-off failed on hold -0.74 ps at SS, the reset crossings in shift and VSS drop 2.075%, mended in ``c9c1d31`` and ``fa9a51b``; final stage with 382 M8 bridges; ``SIGNOFF PASS``, 29 passed, setup +31.3 ps, hold +4.0 ps (record 30)
     - +32.0 after round 1
     - 0
     - -0.74 (round 1, sign-off)
     - 0
     - 0 (sign-off, round 1)
     - 3,976 (round 1)
   * - 66
     - top
     - run 65's final layout: flat timing failed on hold (-1.9 ps at SS at ``u_decoder/in_data_q[10]``; the views give each partition input 10 fF of the SDC's load); four input-port registers to RVT in the final stage (``f240653``); flat timing, scan shift, four-state and targets pass; ``SIGNOFF PASS``, 29 passed, ``scan_en`` +6.669 ns at SS; B's top ``SIGNOFF PASS``, 30 passed, the same slacks (record 31)
     - +31.3
     - 0
     - +4.0
     - 0
     - 0 (sign-off)
     - 3,976.2
   * - 67
     - all
     - clean build at ``THREADS=4``: partitions and B's lane as at ``f5cade3``, ``SIGNOFF PASS`` (lane 28, decoder 28, B's lane 30 passed); the top with the port-register balance and feed repeaters in the tree stage (``01eaecd``): port registers 101.9 to 35.0 ps from their mean on the global route, route 0 violations, one mend round; routed database read in a session of its own at +31.4 ps (SS) and +40.2 ps (FF) from the mean (record 32)
     - see record
     - see record
     - see record
     - n/a
     - 0 (router)
     - see record
   * - 68
     - all
     - clean build of ``cfd9f08`` at ``THREADS=4``: ``SIGNOFF PASS`` lane (27 passed, setup +48.2, hold +10.0 ps), decoder (27 passed, +23.9 and +6.6 ps), B's lane's ECO stage (240 of 250 cells); the top's tree stage stopped once on GRT-0228 in a feed trial, then gave run 67's figures (port registers 101.9 to 35.0 ps); the build was lost with its machine while the top was in detailed route (record 33)
     - see record
     - see record
     - see record
     - n/a
     - see record
     - n/a
   * - 69
     - all
     - ``make -j4 signoff`` from a clean clone of ``f710a17`` at ``THREADS=4``: both partitions routed and through their final stage, the top in its tree stage with no global route stopped, the partitions' scan shift and four-state checks exit 0; lost with its machine after 2 h 36 min, no sign-off figure read (record 33)
     - see record
     - see record
     - see record
     - n/a
     - see record
     - n/a
   * - 70
     - all
     - ``make -j4 signoff`` from a clean clone of ``f710a17`` at ``THREADS=4``: ``SIGNOFF PASS`` lane (27 passed), decoder (27 passed), B's lane (29 passed, frozen included), the partitions' figures equal to run 68's; the top's tree stage without a global-route stop (port registers 101.9 to 35.0 ps), route 7,192 s; its ECO stage running when the record was written (record 33)
     - +48.2 / +23.9 / +5.7
     - see record
     - +10.0 / +6.6 / +10.3
     - n/a
     - 0 (router, top)
     - see record

Records
=======

.. include:: r01_first_synthesis.rst
.. include:: r02_decoder_placement.rst
.. include:: r03_lane_placement.rst
.. include:: r04_top_placement.rst
.. include:: r05_testbench.rst
.. include:: r06_partition_layout.rst
.. include:: r07_partition_signoff.rst
.. include:: r08_top_layout.rst
.. include:: r09_top_pins_and_tree.rst
.. include:: r10_decoder_rebuild.rst
.. include:: r11_top_route.rst
.. include:: r12_clean_run.rst
.. include:: r13_eco_models.rst
.. include:: r14_defer_statistics.rst
.. include:: r15_eco_rtl.rst
.. include:: r16_eco_bench.rst
.. include:: r17_closure_outline.rst
.. include:: r18_lane_eco.rst
.. include:: r19_top_signoff_eco.rst
.. include:: r20_eco_checker.rst
.. include:: r21_lane_b_timing.rst
.. include:: r22_top_mend_rounds.rst
.. include:: r23_lane_b_closed.rst
.. include:: r24_release_run.rst
.. include:: r25_hold_margins.rst
.. include:: r26_record_run.rst
.. include:: r27_top_global_route.rst
.. include:: r28_scan_enable.rst
.. include:: r29_top_input_clock.rst
.. include:: r30_top_eco_and_grid.rst
.. include:: r31_top_flat_hold.rst
.. include:: r32_top_port_skew.rst
.. include:: r33_clean_build.rst
