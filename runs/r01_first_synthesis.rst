1. First synthesis and the deferred-queue depth
-----------------------------------------------

ORFS synthesis (CORNER WC, LVT, RVT and SLVT, no adder map) of each level at full size. The lane came
out well over its planned 20,000 cells. A 16-entry op queue alone mapped to 4,914 cells and a 12-entry
one to 3,715, so each entry of a 146-bit queue costs about 300 cells. We set ``DEFER_DEPTH`` to 12, the
multiple of 4 in the accepted range of 12 to 32 that comes nearest the planned figure. The lane is still
about 4,000 cells over, and no function was cut to reach the figure.

::

    dcmp_lane, DEFER_DEPTH 16   standard cells 25873   cell area 3571.9 um2   flops 5737
    dcmp_lane, DEFER_DEPTH 12   standard cells 24255   cell area 3295.6 um2   flops 5174

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Note
   * - ``dcmp_decoder``
     - 20,000
     - 25,012
     - 4,467 flops, most of them the input FIFO, the 316-entry code-length store and the window
   * - ``dcmp_lane``
     - 20,000
     - 24,255 at depth 12
     - 25,873 at depth 16
   * - ``dcmp_engine`` (own logic)
     - 11,000
     - 22,389
     - dispatcher about 6,000, drain and output buffer about 3,300, crossbar about 2,900

The top's own logic is twice its planned size and just over the 22,000 cells that the specification's
limits give as its ceiling (the size check itself allows 1.5 times that in the synthesized netlist). The four-entry output buffer is kept because
a two-entry one drains at 7.9 bytes a cycle, below the 8 that a beat of 32 bytes every four cycles needs.
This is listed as open in the README.

The lane outline at 52% starting utilization came out at 133.5 by 90 um instead of 120 by 90 um, and
the decoder at 65.7 by 195 um instead of 60 by 195 um. The die therefore grows to about 369 by 225 um,
which is 1.64:1 against the required 1.5:1. That is also listed as open.
