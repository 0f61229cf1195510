# Repair stage settings of the top
#
# The top's register paths lose 12 to 15 ps of hold between the placement and
# global-route estimates (run 23), so the margin here is wider than at the
# partitions. The global-route stage repairs hold again to its own margin.
# At 22 ps, 6,101 of the top's 12,385 endpoints were under the margin and the
# stage stopped on DPL-0036 after 5,811 hold buffers (run 26).
set hold_margin 15

# The legalizer's default reach is 27 um. A repair buffer (wire2959) found no
# site within it and stopped the repair stage on DPL-0036 twice in run 26.
set placement_options {-max_displacement {100 100}}
