18. Revision B's lane on revision A's routed layout (run 32)
------------------------------------------------------------

Revision B is made as a scripted stage on the routed and filled lane of run 29, copied into
``build/dcmp_lane/`` (``ECO_BASE``). ``make eco-lane`` synthesizes B's lane with A's synthesis rule and
settings into ``build/eco/dcmp_lane/synth.v``, finds the patch, applies it in OpenROAD between
``eco_begin`` and ``eco_end`` and checks the cell budget. Revision A's RTL and its build are not touched.

Finding the patch
~~~~~~~~~~~~~~~~~

No tool computes the patch, so ``eco/lane_patch.py`` does. It reads A's routed netlist and B's
synthesized one through Yosys and simulates both on 4,096 random patterns of the shared leaves: flop
outputs by register name (the ``$_SDFF_PN0_`` type suffix and the ``/`` of OpenROAD's hierarchy are
dropped), input ports, macro outputs and constants. A sink is a flop's D, a clock gate's enable, a
macro input or an output port. Of B's 5,715 sinks, 411 differ from A and one is new:

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - Sinks
     - Count
   * - SRAM write data, ``wd_in`` of the four banks
     - 256
   * - SRAM address, ``addr_in``
     - 32
   * - SRAM write strobe, ``we_in``
     - 4
   * - serve queue entries, count and clock-gate enable
     - 109
   * - both writers' state and ``fresh``
     - 8
   * - ``serve_stage_valid`` and ``op_ready``
     - 2
   * - ``defer_hold`` (new)
     - 1

Copying B's cones of these sinks whole needs a new gate at every changed SRAM pin, 292 at the macros
alone. The generator instead replaces one A net a round. For each net in the fan-in of the failing
sinks it simulates the net forced to 0 and to 1, which gives the sinks it can put right and the values
it must take where they matter. The net with the most such sinks wins, and its loads move to the
cheapest net that has those values: an existing net outside its own fan-out, or one of B's nets built
from A nets of the same function and copies of B's gates. Every round is simulated again, and the
sinks that stay right constrain the next. Gates left without a load are swept. Note that the choice must
go by sinks first. Choosing by cells per sink put the write data of banks 2 and 3 right one bit at a
time, at two cells a bit.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14

   * - Round
     - Net replaced
     - Sinks put right
     - Cells added
   * - 1
     - ``_02982_``
     - 64
     - 4
   * - 2
     - ``_02863_``, ahead of the write-data select of bank 1
     - 64
     - 3
   * - 3
     - ``_04961_``
     - 13
     - 24
   * - 4
     - ``_01404_``
     - 6
     - 21
   * - 5
     - ``_01420_``
     - 263
     - 15
   * - 6
     - ``_05028_``
     - 1
     - 5

With the new flop that is 74 cells added and 9 removed. Every sink then agrees with B in simulation,
and z3 proves the 416 sinks that the edit reaches equal to B's and each of the 91 reused nets equal to
the B net it stands for, on the netlist of its own round. The new cells are B's masters, so 25 of them
are SLVT. The generator writes an edit list (``build/eco/dcmp_lane/edits.txt``) and the table of
changed sinks (``reports/changed_sinks.md``).

The edit
~~~~~~~~

``eco/lane_eco.tcl`` loads A's ``final.odb``, calls ``eco_begin``, adds, connects and removes as the
list says, and starts each new cell at the mean of the pins it connects to. ``defer_hold`` takes the
clock leaf of ``op_ready`` and follows it in its chain (chain 3, position 958), so chain 3 grows from
1,293 to 1,294 flops and the chains stay within one flop of each other. The chain report goes to
``build/eco/dcmp_lane/reports/chains.txt``. ``eco_end`` legalizes with only the new cells free, routes
the touched nets again and fills. The stage then writes the database, DEF, netlist (as the final stage
does) and SPEF, and reports timing on its own extraction at slow and fast.

Results
~~~~~~~

The edit was applied, legalized and checked, but the detailed route after it failed. The route ran for
34 minutes on 4 threads, which is as long as the first pass of the lane's own route (run 29), and
stopped at 90% of its first pass:

::

    eco: added 74 resized 0 moved 0 removed 9; 140 nets routed again
        Completing 90% with 655 violations.
    [ERROR DRT-1231] Pin serve_rdata\[10\]$_DFF_P_/SE does not have access point

That flop is not edited, no new cell stands within 25 um of it, and its ``scan_en`` branch is not
among the touched nets. The router redoes the whole lane in its first pass, as it did in the decoder's
mend (record 17), and on the routed database it found no access to this pin. We have not found
out why, so B's lane has no routed database, SPEF or timing yet. A second try with
``detailed_route -no_pin_access`` (every pin of the failing flop has a preferred access point stored
in the database) stopped before routing with a crash in the router's guide processing (``GuideProcessor::coverPins``). The new
cells have no stored access points, which may be the cause.

``eco_end`` therefore got a second argument: with 0 it legalizes, counts, takes the wires off the
touched nets and fills, and leaves the route out. ``make eco-lane ECO_ROUTE=0`` writes ``placed.odb``,
``placed.def`` and ``placed.v`` in place of the ``final`` files, and the checks below ran on those:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Check
     - Result
     - Verdict
   * - cell budget, A's ``final.def`` against B's ``placed.def``
     - 74 added, 0 moved, 0 resized, 9 removed; macros, tree cells, pins and grid wires unchanged
     - 74 of 250, pass
   * - budget on A's DEF with 251 copied cells (``make eco-budget-bad-input``)
     - ``added and moved 251 of 250: FAIL``
     - fails as it must
   * - legalization of the new cells
     - 28.9 um in all, 1.3 um at most
     - n/a
   * - scan shift (``tests/scan/run.sh`` on ``placed.v`` and B's chain report)
     - chains of 1,294, 1,293, 1,294 and 1,294 flops, ``scan_tb: 4 passed, 0 failed``
     - pass
   * - side by side with B's synthesized netlist (``eco/lane_compare.py``)
     - 20,000 cycles, 8,888 of them with ``defer_hold`` set, 0 differences
     - pass

The comparison starts both netlists from the same random flop and SRAM contents, drives random inputs
with ``scan_en`` low and a reset every 1,000 cycles, and switches the frontier between low and high
every 250 cycles, so that the hold comes and goes. It compares every output except ``scan_out`` and
every flop by register name after each edge. On revision A's own two netlists it found only
``scan_out`` different, which the synthesized netlist ties low, and it is no longer compared. With the
D pin of ``defer_hold`` moved to another new net in a copy of ``placed.v``, it reported 1,084,509
differences in 2,000 cycles.

Not run
~~~~~~~

The detailed route of the edited lane, and with it B's routed database, DEF, netlist, SPEF and the
timing at slow and fast, is open (see Results). Sign-off was not run on revision B's lane: its
equivalence to the patched RTL, its ``[frozen]`` table and the GDS checks are still to come, and
``signoff/dcmp_lane_b.toml`` does not yet name the ECO's netlist and layout. The top was not rebuilt
with B's lane views.
