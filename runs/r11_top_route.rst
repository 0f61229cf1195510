11. Top to GDS and the partitions' wide leaves
----------------------------------------------

**Run 20** (commit 7394830) takes the top again from its tree stage, now with the rebuilt decoder's
timing views (record 10). The tree stage ends with the top's flops at 587.4 ps and the partitions'
flops at 592.4 ps (SS, placement parasitics). The repair stage ends at +7.6 ps hold with 1,466 hold
buffers.

A first try gave the top a hold margin of 50 ps at the repair stage, so that global routing would start
clean. 10,615 endpoints were then under the margin; the repair stopped after 1,910 buffers with hold at
-52.1 ps (``u_input_port/beat[39]``, scan input) and warning RSZ-0064, worse than with 8 ps. It was
taken back.

With the 8 ps margin, global routing starts at -16.0 ps setup (three endpoints in the drain) and
-47.3 ps hold (229 endpoints under zero, 780 under 10 ps). The stage's first hold repair round placed
802 buffers in about an hour; the incremental global route after it was still in maze routing an hour
later (a stack sample showed ``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``)
and was stopped. A probe (the repair database timed with placement parasitics and with global routes,
fast corner) shows where the hold misses come from: the capture clock moves, not the data.

::

    endpoints under 10 ps at global route   capture clock   data     worst
    131 token buffer entries (D)             +25.1 ps        +4.9     -12.6
     80 drain buffer entries (D)             +33.9           +19.9     -0.9
     35 input port in_data (D)               +73.8           +23.5    -47.3
      5 input port in_keep (D)               +73.7           +24.4    -33.8

The top's flops are clocked about 25 ps later with global routes than with the placement estimate
(clock wires at M5's resistance), and the input port's registers, next to the clock pin in the
north-west region, about 74 ps later. The tree is balanced on the placement estimate, so the cure is
in the tree stage; until then the top's global-route stage routes and reports without repair, and the
misses go on to detailed routing.

Partition leaves
~~~~~~~~~~~~~~~~

Sign-off's clock-pin slew at TT failed in both partitions after routing (lane 69.0 ps on 4 pins, run 11;
decoder 93.1 ps on 9 pins, run 18; limit 60 ps). In both, the slow pins hang on one leaf that the tree
builder left wider than its 50 um cluster diameter: in the lane a clock gate's leaf of 7 flops over
31 x 27 um (``u_defer_queue/g_entry[6]``), in the decoder 24 flops over 24 x 64 um. The partitions' tree
stage now cuts every leaf whose sinks span more than 50 um (width plus height) along its longer side,
and gives the half farther from the leaf's buffer a second buffer of the same size, fed from the same
net (12 leaves in the lane, 11 in the decoder). The rest of the tree stays as built; the tree stage's
setup skew reads 196.7 ps in the lane (201.2 before) and 255.8 ps in the decoder (254.3).

**Runs 21 and 22** (commit f0e8cdc) rebuild the lane and the decoder from their placed databases of
runs 11 and 18, in a second build folder, so that the top's run 20 keeps the partitions it was built
with. The decoder's whole sign-off ran with the committed configuration, its files pointed at that
folder; the lane's ran from a second checkout whose build folder is that folder (commit c12ccef, with
``--record``, and again at commit 58bd016 once its figures stood in ``runs/signoff.csv``).

::

    run 21 lane     clock-pin slew  38.8 ps         setup +44.4 ps   hold +5.7 ps   26,185 cells
    run 22 decoder  clock-pin slew  48.8 ps        setup +31.5 ps   hold +5.3 ps   24,412 cells

The scan shift simulation passes on both new netlists (lane chains of 1,282 to 1,299 flops, decoder
1,098 to 1,132), and the target script gives the same results as before: cell count and chain length
over plan, the rest met (lane final utilization 58.0%, SLVT 22.3%; decoder 56.6%, 18.6%). The decoder's
three M4 markers at SRAM pins and its IR drop of 1.115% stand as in runs 12 and 18. The lane's run at commit
58bd016 printed ``SIGNOFF PASS dcmp_lane: 28 passed`` (record included, against the figures that
``--record`` wrote at c12ccef into ``runs/signoff.csv``); the decoder's misses only its routing
markers and IR share. These partitions are not yet in the top: its run 20 uses the views of runs 11
and 18, and the top's tree must be balanced again on theirs.

The top to GDS
~~~~~~~~~~~~~~

With no repair at global routing, run 20 goes on to detailed routing: 68 minutes on 8 threads (peak
15.0 GB), from 10,635 violations after the first iteration to 0, and no antenna violation. The final
netlist has 24,401 standard cells of the top's own (18.0% SLVT), the core is 78.5% full with the
partitions, and the GDS merges the partitions' layouts of runs 11 and 18.

.. image:: img/dcmp_engine_final.png
   :width: 480
   :alt: the routed top in run 20

*The routed top in run 20: the decoder at the west, the four lanes in two rows, the band between them
with the top's logic, and the input port's logic at the north-west corner.*

The top's first whole sign-off run (run 20, ``signoff run signoff/dcmp_engine.toml -j 8``) passes lock,
size, design, bench, coverage, mutants, gatesim, rtl, equiv, placement, macros, grid, routing, antenna,
power, corners, parasitics, sdc, constrained and exceptions; those rows leave ``signoff/pending``. It
misses:

::

    slack       hold/func/SS  -20.6 ps, 31 of 12,385 endpoints (u_registers/acknowledge_data[13] to
                              u_axil_slave.s_axil_rdata[13])
                hold/func/FF  -36.8 ps, 98 endpoints (u_input_port/u_buffer entry to in_data[1])
    clocks      port_skew/func/SS  81.0 ps against 55.6 ps, u_input_port/in_data[11] at 634.5 ps,
                mean 553.5 ps; 1 of 382 port registers
    electrical  slew/func/SS  10 pins over 320 ps, worst 549.7 ps at u_registers/decoder_busy_q (SI),
                478.9 ps at an input port gate
    ir          drop/VDD 4.13% at u_lane0 (148.4, 180 um), drop/VSS 5.10% at u_lane1 (291.9, 180 um),
                against 2%, fed from the bump array of the configuration (104 VDD and 84 VSS points)
    drc         309 markers, all on the top's own M6 and M7: M6.W.2 266 (maximum vertical width
                640 nm) along the band at y 110 um and in the north-west region, M7.W.2 43
                (maximum horizontal width 640 nm) spread over the die
    levels      the partitions' runs under build/signoff are runs 11 and 18, which fail
    structure   2 constant outputs (s_axil_bresp[0], s_axil_rresp[0]) and 42 unread inputs not listed
    crossings   the shift-mode reset entry matches nothing

The structure and crossings misses were the configuration's: the interface ignores address bits
[1:0] and the protection inputs, no register has a writable bit above bit 2, and a response is OKAY or
SLVERR, so those ports are now listed under ``[[allow]]`` with their reasons; and with muxed scan flops
the reset synchronizers take ``scan_in``, not the reset, while shifting, so the shift-mode reset entry
matched nothing and is removed. Both checks pass on run 20 with the new entries
(``--only structure,crossings``, commit 441959c).

Setup passes in every mode and corner (+16.1 ps at SS). The DRC markers are not yet traced to a
stage; their places suggest the top's grid or pin shapes. The hold misses and the port skew point at the same place as the
global-route probe: the input port's registers stand next to the clock pin and are
clocked late (flat SS arrivals 555 / 606 / 681 ps min / mean / max), and the top's own flops drift
about 25 ps from the partitions between the placement estimate the tree is balanced on and the routed
layout. The slew misses are nets that the skipped global-route repair would have buffered. The IR drop
says the top's grid from M7 up is too thin for a feed every 30 um; both lanes' north edge at y = 180 um
is the far point between bump rows.

Flat timing (``make flat-timing``, the three final netlists with each copy's SPEF) agrees: setup +2.1 ps
(func, SS) and +220.4 ps (FF), hold -20.6 ps (SS) and -36.8 ps (FF), in both modes; clock arrivals
555 / 606 / 681 ps at SS. Its ten worst hold endpoints at FF, the ones its report lists, are the
input port's registers. The top's scan
shift simulation passes on all 24 chains (four own chains of 1,388 to 1,393 flops, twenty through the
partitions), and the target script passes channels (10.03 um), keep-out (no cells, no M1-M4 wires),
orientations, routing layers, SLVT share (18.0%), M8 over every partition M6 pin and scan coverage, and
misses the cell count (24,401 against 11,000) and chain length (1,393 against about 1,000).
