# Copy lane, revision B (the functional ECO on revision A's routed lane)
include = "signoff/dcmp_lane.limits.toml"
design = "eco/dcmp_lane_b.json"

# make eco-lane writes these from build/dcmp_lane/final.odb
[files]
synth = "build/eco/dcmp_lane/synth.v"
odb = "build/eco/dcmp_lane/final.odb"
gds = "build/eco/dcmp_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_lane.shift.sdc"]

# Port budgets, as in revision A
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops after floorplanning and stitches the chains after the clock tree. The RTL ties the scan outputs low."

# Everything but the ECO's own cells stays where revision A put it
[frozen]
start = "build/dcmp_lane/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_05306_", "_08329_", "_08330_", "_08331_", "_08437_", "_08700_", "_08718_", "_10231_", "_10232_", "defer_hold$_SDFF_PN0_"]
reason = "The ECO removes the nine gates of revision A that its patch leaves without a load, and adds the defer_hold flop, which joins op_ready's clock leaf and scan chain. Its other 73 new cells are free-site additions that the placement and clock-tree items do not count."

# The ECO's cell budget: at most 250 lane cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
