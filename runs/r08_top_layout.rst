8. Top clock tree and global route
----------------------------------

The top was placed again while the partitions were routing (run 13, +76.1 ps with ideal clocks, as in
run 8), on abstracts written from their placed databases. The decoder's final abstract is the same file.
The lane's differs in the lower edge of its obstruction (0.139 um against 0.517 um), so the top's
database holds an older lane master than the final one, which the top's macro check will catch. Its first clock tree took the five partition clock pins and the 21 clock gates for macros
and delayed the register tree to meet them with hundreds of delay buffers, 2.6 ns in all:

::

    1 1.79 7.73 14.59 1393.50 ^ delaybuf_457_clk/Y (BUFx12f_ASAP7_75t_L)

The top's tree stage now holds the partition pins off the tree, gives each a BUFx12f on the clock
port's net, and adds delay buffers ahead of whichever side is early until the top's flops and the
partitions' flops (pin arrival plus the view's insertion delay) meet within 8 ps. It ended at 547.7 ps
for the top's flops and 553.5 ps for the partitions', with axil_clk at 549.1 ps after 19 buffers.
Note that the lane's view in this run came from its global-route database (insertion 220 ps against
203 ps from the final one). After repair the top stood at +20.9 ps setup and +5.6 ps hold.

Global routing then did not converge. With the layer adjustments of the partitions it ran 30 minutes
of overflow iterations, and with a flat 25% a probe with congestion allowed ended at:

::

    Total          3314831        516624           15.59%            10 / 19 / 10858

8,025 of the overflowing gcells have no capacity at all, and most lie at x 0 to 60 um and y 30 to 90 um.
The top's west-edge pins run from y 1.8 to 224 um, but the decoder stands from x 6 to 72 um and y 0 to
195 um, so every pin beside it must leave through the 6 um strip between the die edge and the decoder,
where the decoder's abstract blocks M1 to M6. The pins beside the decoder will move to the north-west
region above it in the next run. Detailed routing, GDS, the top's sign-off, the flat timing run and the
top's scan simulation on its final netlist were therefore not run.
