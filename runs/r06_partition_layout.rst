6. Partition clock trees, chains and routing
--------------------------------------------

Both partitions were taken from placement to GDS with the new stages (cts, chains, repair, grt, route,
final). The first lane tree put the four SRAM clock pins on the builder's macro tree at 188 ps, with the
flops at up to 361 ps, and hold repair then ran out of buffers:

::

    [INFO RSZ-0032] Inserted 5304 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold endpoint stayed at -42.6 ps on an input port path, because the ports had no buffer that
repair could work on. Three changes followed. The SRAM pins are held off the tree while it is built and
then get a BUFx8 of their own, fed from the net that feeds the nearest register leaf (on the leaf itself
the SRAM came out 70 ps late). The RTL's ICGx1 clock gates are resized to ICGx4, since their branches
came out with very different delays. Every switching port gets a buffer before repair. The chains,
which were stitched by location before the tree, are now stitched after it, a clock leaf at a time, so
that a link between two flops of one leaf needs no hold buffer.

.. list-table::
   :header-rows: 1

   * - Lane, after repair
     - Tree latency (ps, OCV)
     - Hold buffers
     - Cells
     - Setup / hold (ps)
   * - SRAMs on the macro tree, chains by location
     - 230 to 353
     - 5,304, stopped at RSZ-0060
     - n/a
     - +41.0 / -42.6
   * - SRAM buffers, ICGx4, port buffers, chains by location
     - 231 to 311
     - 4,444
     - 29,606
     - +41.7 / +4.5
   * - the same, chains by clock leaf
     - 231 to 311
     - 837
     - 26,110
     - +15.4 / +6.3

Global routing first left nets of 47 pins at 420 ps of slew after its one repair round, so it now
repairs twice. Detailed routing of the first lane and decoder ran 100 minutes and then stopped in
``filler_placement`` (DPL-0050, no filler for the RVT rows) before any database was written. The
route stage now writes the routed database first and places fillers of all three Vts. The first pass
of detailed routing met 7,600 (decoder) and 10,000 (lane) violations with a flat 25% layer adjustment;
with 45% on M2, 35% on M3 and 20% above, the lane's first pass still met 8,300 and its run took 85
minutes on 7 threads, so the setting did not pay for itself. The lane ended with no router violation
and the decoder with three.
