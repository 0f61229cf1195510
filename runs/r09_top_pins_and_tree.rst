9. Top pins and clock feeds
---------------------------

Run 13 overflowed at global routing because the west pins beside the decoder had to leave through the
6 um strip. Four more top runs found what else crossed the decoder and how the partitions' clock feeds
must run. All of them start from the final partition views.

**Run 14** (commit b447c56) moved scan and ``clk`` to the north-west region and left the compressed
stream beside the decoder's input pins. The balance of the tree stage did not settle: a delay buffer is
about 24 ps and the aim was 8 ps, so the two sides stepped over each other for 60 steps (681.8 against
680.9 ps, then 692.1 against 680.8 ps, and so on). The step that crosses over now tries each delay cell
and keeps the closest, or is undone. A global-route probe of two iterations still overflowed:

::

    Total          3301035        523287           15.85%            11 / 16 / 6464

The input port's 1,705 cells (259 um2) filled the strip, and its nets to the band, its scan links and
the clock clusters that took strip and channel flops together all had to cross the decoder, which
blocks M1 to M6 over its whole outline.

**Run 16** put every west pin in the north-west region, so the input port stands there and only the
decoder's 75-wire input bus runs down the strip. Global routing then ended with no overflow, but hold
was -173.7 ps at its first estimate. The path ran from the decoder's token port into the token buffer.
The clock port's net fed the five partition buffers across the die, and its delay to the decoder's
buffer read 170 ps with placement parasitics and 66 ps with global routes, so the balance, made on the
first, left the partitions 100 ps early on the second.

**Run 17** fed the partition buffers from one root buffer beside the port, with repeaters from
``repair_clock_nets -max_wire_length 60``. The repeaters stand on straight lines across the lanes, and
the router detours round them, so one segment took 137 ps at global route and hold was -120.5 ps:

::

     2   51.87   19.32   24.69  131.19 ^ wire2493/Y (BUFx6f_ASAP7_75t_L)
     1    7.04   20.11  137.10  268.29 ^ wire2492/Y (BUFx4f_ASAP7_75t_L)

.. image:: img/dcmp_engine_cts.png
   :width: 480
   :alt: the top after its clock tree in run 19

*The top after its clock tree stage in run 19: every west pin at the north-west corner, the decoder
below it, the band between the lane rows and the keep-out east of the hub.*

**Run 19** (commit 5cdb7f8) lays the feeds along the free corridors as BUFx12f chains at most 45 um a
step: down the west strip to the decoder, and along the north-west region, down the channel west of the
lanes and along the band's centre to the hub, where the chain splits into equal west and east halves.
The four lanes then arrive within 2 ps of each other (603.3 to 605.1 ps at SS with placement
parasitics), the decoder is brought up from 417.1 to 612.1 ps by eight delay buffers beside its own
buffer, and the partitions and the top's flops end 4.2 ps apart at about 598 ps. Global routing starts
at -14.3 ps setup and -35.8 ps hold, against -25.0 and -173.7 ps in run 16. The stage's first repair
round ended at +5.3 ps setup and +10.0 ps hold on the global-route estimate, with 1,224 hold buffers
for 970 endpoints (mostly the input port's registers and the drain's buffer). Its second round had not
ended after two hours and was stopped, so no global-route database was saved, and detailed routing,
GDS and the top's sign-off were not run.
