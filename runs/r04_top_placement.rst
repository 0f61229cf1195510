4. Top placement
----------------

The top was placed with the five partitions as hardened blocks, from their LEF abstracts and slow-corner
timing views, on a die of 368.9 by 225 um. Placement itself is clean: 22,779 cells, 14.0% SLVT, no
global-route overflow (13.4% usage), the keep-out empty, and an M8 strap over each of the 69 partition
M6 supply pins. The timing report is not: the worst paths end at partition input pins, with negative
required times, in setup and hold alike.

::

    worst slack max -1294.27
    tns max -54712.65
    worst slack min -1282.54

A required time below zero at a pin that feeds a flop right inside the partition points at the timing
views rather than at the top's logic, so these figures are not used for any decision.

The views were the cause. They were written with the partition SDC's BUFx4 driving cell on the bare,
tree-less clock net, so ``write_timing_model`` gave each partition a clock tree path of up to 6.2 ns
(decoder) and 1.1 ns (lane), and the top, with an ideal clock, moved each partition's clock pin by that
much:

::

    1081.00 ^ u_decoder/clk (dcmp_decoder)
    -1443.58 -362.58   macro clock tree delay
    -474.32 -836.90   library setup time

The views are now written from an SDC copy without the driving cell, and the tree path in the written
Liberty is set to zero, which matches arcs taken against an ideal clock. This holds only while the views
come from the placed database, and it must change once the partitions have clock trees. Re-timed with
the corrected views, the same placement gave -118 ps setup and +10.3 ps hold, and all 297 failing
endpoints started at ``scan_en``, timed at 900 MHz through the band. Since ``scan_en`` is static in
functional operation, func mode now holds it at 0 and its paths are timed in shift mode at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst endpoint
   * - old views
     - -1,294.3
     - -1,282.5
     - ``u_decoder/scan_en``
   * - corrected views, same placement
     - -118.1
     - +10.3
     - ``u_lane1/scan_en``
   * - placed again, scan_en held low (run 8)
     - +76.1
     - +10.3
     - ``u_drain/reserved[1]``

Run 8 has 22,029 placed cells (19.9% SLVT) and no global-route overflow (13.1% usage). The partitions
placed again in the same pass: the lane at +82.4 ps, and the decoder at -45.1 ps on two endpoints of
the symbol loop's second cycle (literal table SRAM to ``u_bit_aligner/valid_bits``), inside the 5% of the
period that placement is held to before the clock tree.

.. image:: img/dcmp_engine_place.png
