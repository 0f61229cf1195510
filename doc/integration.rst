===========================
Tongariro-DCMP integration
===========================

The engine is a hard macro of 348.624 by 234 um, placed 32 times in the storage offload controller.
It needs one core clock and its divided AXI4-Lite clock, two resets, a DMA channel on its west side and
an output buffer on its east side. This note gives what chip integration must provide and what it
receives.

Clocks
======

``clk`` runs at 900 MHz. ``axil_clk`` must be ``clk`` divided by two in the same clock generator, with
its rising edges on alternate rising edges of ``clk`` and phase-aligned to them. The engine times the
two as synchronous clocks and has no synchronizer between them, so a divider that drifts or a clock
from another source breaks the AXI4-Lite path. In scan shift both clocks run at 100 MHz.

Resets
======

``rst_n`` is the core reset and also the ARESETn of both streams. The DMA channel that feeds
``s_axis`` and the output buffer behind ``m_axis`` must be reset with the core. A core reset abandons
the record in flight and may cut an output packet without ``tlast``, which AXI4-Stream allows only when
the partner is in reset as well. ``axil_rst_n`` is the ARESETn of the AXI4-Lite interface, and the
master must be reset with it, because an access in flight at that reset gets no response.

Both resets may be asserted asynchronously and in any order. Each is synchronized inside the engine
and must be held low for at least 16 cycles of its own clock (``rst_n`` for 16 ``clk`` cycles,
``axil_rst_n`` for 16 ``axil_clk`` cycles). The reasons and what each reset clears are given in the
Specification, section Resets, and the behaviour at the ports in the Interface, section Resets at the
ports. After a reset, software enables the engine by writing CTRL.

Interrupt
=========

``irq`` is a level, active high, driven from a flop in the ``clk`` domain. It stays high while an
enabled event in IRQ_STATUS is set, and software clears it by writing 1 to that bit.

Pins and port budgets
=====================

Every functional port is registered next to its pin inside the engine. The budgets are the time that
the logic outside the engine may use.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Ports
     - Edge
     - Clock
     - Budget outside the engine
   * - ``s_axis_*``
     - west
     - ``clk``
     - 445 ps input and output
   * - ``s_axil_*``
     - west
     - ``axil_clk``
     - 1.0 ns input and output
   * - ``irq``
     - west
     - ``clk``
     - 390 ps output
   * - ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``
     - west
     -
     -
   * - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - west
     - both, in ``shift``
     - 2.0 ns in ``shift``
   * - ``m_axis_*``
     - east
     - ``clk``
     - 555 ps input and output

The engine is 348.624 by 234 um. Every west pin lies between y 205 and 233 um (from the south-west
corner), from south to north in the order ``s_axis_*``, ``scan_*``, ``clk``, ``axil_clk``, ``axil_rst_n``, ``irq``,
``rst_n`` and ``s_axil_*``. The east pins are centred on the band, at y 117 um.

Scan
====

The engine has 24 scan chains. Each holds a quarter of its level's flops, at most about 1,400
(Specification, section Scan chains). The chains are built from ASAP7's SDFH flops and therefore
invert. Each level's chain order is in its ``reports/chains.txt``. Shift runs at 100 MHz on both clocks with ``scan_en`` = 1, and
``scan_en`` also holds every clock gate open.

``scan_en`` is timed as data in ``shift``, to the SE pin of every scan flop and the test enable of
every clock gate, with the 2.0 ns of the table above outside the engine's pin. Inside the
partitions it arrives with 4.36 ns (lane) and 4.44 ns (decoder) to spare at the slow corner, against
5.0 ns left outside each partition's pin (run 60's sign-off). From the engine's pin it has 6.67 ns
to spare at the slow corner and 45.8 ps of hold at the fast corner (run 66's sign-off of revision
A's top; B's top reads 6.670 ns and 45.8 ps), and 6.61 ns to the worst clock gate (in ``u_lane3``) in flat timing of the same
top.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Level
   * - 0 to 3
     - decoder
   * - 4 to 19
     - lanes, four each (lane n on chains 4 + 4n to 7 + 4n)
   * - 20 to 23
     - top

The partitions' chains run straight from the engine's scan pins to the partition pins.

Power and keep-out
==================

The engine's supply is an M8 and M9 mesh over the whole macro, 0.8 um straps at a 6 um pitch in both
directions (VSS at multiples of 6 um, VDD half way between, from the south-west corner). The engine uses
M1 to M7 for signals. We assume that the chip's grid meets the mesh at one point a rail every 30 um in
both directions, each on a crossing of that rail's M8 and M9 straps: VDD at 15 + 30k um and VSS at
12 + 30k um in both directions, 96 points of each. The engine's IR figures rest on
these points as ideal sources, and a chip grid that meets the engine less densely gives a larger drop.

.. list-table:: Static drop at the workload's power (sign-off, 0.7 V rail)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share
   * - lane (run 29)
     - 0.33%
     - 0.39%
     - 1%
   * - decoder (run 35)
     - 0.23%
     - 0.25%
     - 1%
   * - top, partitions as current sinks (run 37)
     - 1.89%
     - 1.96%
     - 2%
   * - revision B's lane (run 40)
     - 0.33%
     - 0.39%
     - 1%
   * - revision B's top (run 37 with B's lanes)
     - 1.89%
     - 1.96%
     - 2%

The top's worst nodes lie in its strip west of the decoder, at about y = 101 um.

A keep-out of 20 by 30 um at x 262 to 282 um, y 102 to 132 um is left for the voltage and process
monitor, with no cells and no routing on M1 to M4. The engine's own signals cross it on M5 to M7.

Hand-off views
==============

The functional ECO changes only the lane, so two revisions are delivered, the frozen design (A) and the
ECO (B). The decoder's views are the same in both. B's top is A's routed top, cell for cell, with B's
lane in its four lane places, so B's engine views differ from A's only through the lane.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - layout of each partition, and of the engine with its partitions merged
   * - LEF
     - abstract with pins, obstructions and supply straps, for each level
   * - Liberty
     - timing model of each level at the slow, typical and fast corners. Every input pin carries a
       ``max_transition`` of 320 ps, the smallest ``default_max_transition`` of the cell libraries
       that the level is built from, since the model's own writer gives its pins no slew limit
   * - netlist
     - Verilog netlist of each level after routing
   * - SPEF
     - parasitics of each level after routing. The kit has one set of extraction rules, so the same
       SPEF stands for every corner
   * - SDC
     - constraints of each level for the modes ``func`` and ``shift``

The kit's SRAM timing views are typical only, so timing through the SRAMs in these views is an estimate.

``make handoff`` collects every view of both revisions in ``build/handoff/A`` and ``build/handoff/B``,
with ``manifest.tsv`` giving each file's revision, level, corner or mode, sha256, the commit and the
run that made its layout (``HANDOFF_RUNS``, for example ``dcmp_lane=29 dcmp_lane_b=40``). Revision B's
views come from ``make eco-lane`` and ``make eco-top``, and the engine's own abstract and models from
``make engine-views``. ``make model`` runs the Murphi models of pass two.
