# Global-route stage settings of the top
#
# Two rounds with hold repair, as in the partitions. Run 46 had one round
# without hold repair and missed after its route: hold -5.3 ps at the drain
# buffer's first entry, whose scan links lost up to 14.9 ps between this
# estimate and the extraction, and one INVx1 at 321.8 ps against the 320 ps
# slew limit, which this estimate read at 284 ps only after the round's last
# incremental route, so no repair had seen it. The margin covers that loss,
# but the loss moves with the route: in run 49 the input port's first entry
# lost up to 19.6 ps, and the ECO stage's threshold swaps closed the rest.
# (In runs 19 and 20, before the repair stage's hold margin, hold repair here
# took over an hour for 800 to 1,224 buffers.)
set rounds {1 2}
set hold_repair 1
set hold_margin 16

# The legalizer's default reach is 27 um. A repair buffer (wire2959) found no
# site within it and stopped the repair stage on DPL-0036 twice in run 26.
set placement_options {-max_displacement {100 100}}
