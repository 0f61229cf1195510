# Pins whose nets the lane ECO routes again from its first attempt. The detailed
# route of the ECO on revision A's lane stopped on each of these with DRT-1231
# ("does not have access point") in a first attempt, and passed once the pin's
# net was routed again as well (make eco-lane's retry). Each line: the pin as
# the router names it, then the runs where it stopped.
u_op_fifo/g_entry\[12\].stored\[6\]$_DFF_P_/D runs 47, 50, 51
