17. Closure: the 1.49:1 outline on a 6 um grid, and a rebuild of every level
----------------------------------------------------------------------------

The outline and the grid
~~~~~~~~~~~~~~~~~~~~~~~~

With a 15 um strap pitch a lane at 52% is six or seven pitches tall, and the die came to 1.64:1. We
moved every level to a 6 um pitch, which divides the 30 um spacing of the supply sources: lanes of 16
pitches (96 um), a band of 7 (42 um) and a decoder of 34 (204 um). The floorplan check now also reads
the die area and aspect goals from the locked limits and holds every supply source of the top's IR
run to a crossing of an M9 and an M8 strap of its net:

::

    PASS die_area_um2: 81578.016 (348.624 x 234.000 um), limits max 83100
    PASS die_aspect: 1.490 (348.624 x 234.000 um), limits min 1.45 max 1.55
    PASS sources:VDD: 96 sources, 0 off a strap crossing of the net , nearest two 30.0 um apart
    PASS sources:VSS: 96 sources, 0 off a strap crossing of the net , nearest two 30.0 um apart
    PASS m8_over_m6: 191 partition M6 pins, 0 without an M8 strap

The same check failed on the first source set, which put seven VDD sources on the M9 strap at
x = 213 um and nine VSS sources on the M8 strap at y = 138 um, both on partition edges where the top's
grid stops at the block halo (``FAIL sources:VDD: 96 sources, 7 off a strap crossing of the net``).
The mesh straps are 0.8 um: at 1.6 um, with 1.4 um between the nets, pdngen could not repair the M5
channels beside the decoder (``[ERROR PDN-0179] Unable to repair all channels``).

A read of the new plan before the rebuild found seven faults (design review, section Review of the
closure plan). The serious one: a resistor model of the grid put the worst VDD node at 13.9 mV against
the top's 14 mV share, on lane 1's north pins 18 um past the last source row. The sources now stand at
15 + 30k um (VDD) and 12 + 30k um (VSS), the same density. The keep-out moved east of the crossbar
pins of lanes 1 and 3, the lane feed no longer puts a buffer in it, and the leaf split repeats.

Partitions, runs 27 and 28
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both partitions were rebuilt from synthesis at the new outline (commit e4b8001 with the scripts of
the following commits up to 9f9a673). The RTL change of this closure only removes package constants
that nothing read, and both netlists keep their cell areas.

::

    run   level     global route after repair   route          sign-off
    27    lane      +14.6 ps / +10.1 ps          67 min, 0      27 passed; clocks: 72.5 ps slew at TT on 27 pins
    28    decoder    +7.3 ps / +10.0 ps          67 min, 0      see below

The lane's IR drop fell from 0.71% to 0.40% (VSS, 2.83 mV at ``clkbuf_sram_1``) with the M6 pins every
3 um. Its slew miss is at a leaf of 14 defer-queue flops in the bank channel, whose BUFx12f the
legalizer had put 23 um east of them. The leaf spans only 12 x 14 um, so the wide-leaf split did not take
it; the tree stage now moves a leaf buffer more than 10 um outside its flops' box back to their centre.

The decoder's first sign-off ran on an ``eco.odb`` that the new ECO stage had saved after extraction,
which drops the router's patches: 7,069 M2 and 552 M4 min-area markers, and two M2 shapes of the
database missing from the GDS. The stage now writes the database before each extraction. The three M4
markers at ``rd_out[0]`` of the stacked SRAMs (runs 12, 18, 22 and 25) are gone with the 2 um gap, and
the decoder's IR drop met its 1% share (its pending row had nothing left under it). The decoder missed
the clock-pin slew at TT: 64.8 ps on 4 pins, a leaf of 8 flops over 13 x 101 um that the single split
pass had left at 4 flops over 50 um.

The ECO stage on a routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/eco.tcl``) reads the routed database at both corners with extracted parasitics,
and with nothing to mend it keeps the routed database. We tried it on two real changes:

- the decoder's eight wide leaves, split on run 28's routed database (12 new buffers, 26 nets routed
  again): detailed routing of the whole database reached 320,311 violations at 40% of its first
  pass and was stopped;
- a stress test on run 24's lane with a 20 ps hold target (5,085 new or resized cells, 10,124 nets
  routed again): still in detailed routing after 40 minutes on two threads, stopped.

In both the session had extracted parasitics before the edit, and extraction also changes the wires in
memory (above). The partitions were therefore rebuilt from the tree stage instead (runs 29 and 30), and
the stage mends nothing on them.

Partitions again, runs 29 and 30
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both partitions were rebuilt from their tree stage with the repeated leaf split and the leaf-buffer
move (commits 4d7e4c9 and 226e449, five threads each, beside the top's runs):

::

    run   level     leaf buffers moved   global route after repair   route
    29    lane      7                    +16.1 ps / +10.1 ps          115 min, 0 violations
    30    decoder   2                    +13.1 ps / +10.1 ps           84 min, 0 violations

    cts: 2 leaf buffers moved back to their flops, 0 still over 10 um away     (decoder)
    eco: worst setup 11.9 ps, worst hold 4.3 ps on extracted parasitics         (decoder)
    eco: 0 clock leaves wider than 50 um
    eco: nothing to mend

The decoder's sign-off (run 30) passes clocks, routing (the stacked-SRAM markers are gone), IR, LVS,
equivalence, the bench and gate-level simulation, and misses hold at FF by 1.4 ps on one input port
endpoint (``token_ready`` to ``token_ready_q``, 1 of 9,250 endpoints):

::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001365 ns (at least 0), token_ready to token_ready_q$_SDFF_PN0_/D
    PASS  clocks       10 of 10 items passed
    PASS  ir           (the pending row had nothing left under it)
    SCAN PASS          chains of 1,110, 1,109, 1,110 and 1,109 flops

The lane (run 29) is signed off, with the clock-pin slew at 54.7 ps at TT (72.5 ps in run 27) and
the VSS drop at 0.39% (2.74 mV at ``clkbuf_sram_1``):

::

    SIGNOFF PASS dcmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: setup_slack_ns=0.043615 hold_slack_ns=0.005301 power_mw=22.078 ir_drop_mv=2.742
    SCAN PASS          chains of 1,294, 1,293, 1,294 and 1,293 flops

The drop maps of both partitions are in ``runs/img`` (``dcmp_lane_drop_vss.png``,
``dcmp_decoder_drop_vss.png``, from ``flow/drop_map.py`` on sign-off's VSS report; red is each map's
worst node). The worst nodes lie at SRAM clock buffers and at the literal-table SRAM, where sign-off
feeds a macro's current, and no longer at the partitions' supply pins.

Run 29's lane came to its ECO stage with two clock leaves over 50 um, which the repair stage's
legalization had widened after the tree. With the mend on, the stage would have split them and routed
the whole database again, so the mend is now off at every level and the stage only reports:

::

    eco: worst setup 43.6 ps, worst hold 5.3 ps on extracted parasitics
    eco: 2 clock leaves wider than 50 um
    eco: a mend is needed but not allowed at this level; the routed database is kept

The top, run 31
~~~~~~~~~~~~~~~

The top's tree (commit 4d7e4c9, on runs 27 and 28's views) balanced the partitions against each other
first on the placement estimate and then with each pin's own offset from a global route:

::

    partition flops (decoder, lanes 0 to 3)     placed                     global route
    first balance, spread 1.1 ps                 585.1 584.7 584.0 584.8 584.1
    after the second balance                     581.8 575.4 574.6 575.3 574.5   588.3 587.2 586.6 586.6 586.6
    top minus partitions                         +7.9 ps                    +13.3 ps
    axil_clk minus clk                           +5.2 ps                    -5.5 ps
    1042 port registers on clk, farthest u_input_port/beat[15] 59.1 ps from their mean (global route)

The decoder's feed needed seven delay buffers to reach the lanes; its global-route offset (+6.5 ps
against the lanes' +11 to +12 ps) is what the second balance takes out. Repair took the top from
-90.9 / -137.4 ps to +24.8 / +11.9 ps on placement parasitics (24,269 cells, 18.0% SLVT). Its
global-route stage left setup -11.8 ps at two clock-gate enables (the output port's load gate and a
drain buffer entry) and hold -11.5 ps at FF (``u_input_port/in_ready_q``, the register file and the
round control's report registers from the lanes), with no overflow.

The first detailed route of run 31 was stopped by the kernel after 39 minutes (``Out of memory:
Killed process (openroad.bin)``, 11.9 GB resident), while both partitions routed beside it (11 GB
each) and an ECO test held another 10.8 GB. Started again with eight threads, it routed in 70 minutes
with no violation (284,334 um of wire, 285,689 vias, 13.6 GB). The ECO stage then measured:

::

    eco: worst setup 11.3 ps, worst hold -15.0 ps on extracted parasitics
    eco: 0 clock leaves wider than 50 um
    eco: a mend is needed but not allowed at this level; the routed database is kept

The final stage wrote its database, netlist and SPEF; the top's GDS and sign-off were not run.

Not run in this record
~~~~~~~~~~~~~~~~~~~~~~

No clean ``make signoff`` at one commit. The top has no GDS or sign-off at the new outline, so its IR
drop, port skew and timing at 1.49:1 by sign-off are not measured yet, and neither are flat timing and
the target script.
