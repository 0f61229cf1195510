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
