include = "signoff/dcmp_engine.limits.toml"
design = "designs/dcmp_engine.json"

[files]
synth = "build/dcmp_engine/synth.v"
odb = "build/dcmp_engine/final.odb"
gds = "build/dcmp_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_engine.shift.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Hardened partitions
[[macro]]
name = "dcmp_decoder"
lef = "build/dcmp_decoder/dcmp_decoder.lef"
gds = "build/dcmp_decoder/final.gds"
lib = { slow = "build/dcmp_decoder/dcmp_decoder_slow.lib", typical = "build/dcmp_decoder/dcmp_decoder_typical.lib", fast = "build/dcmp_decoder/dcmp_decoder_fast.lib" }

[[macro]]
name = "dcmp_lane"
lef = "build/dcmp_lane/dcmp_lane.lef"
gds = "build/dcmp_lane/final.gds"
lib = { slow = "build/dcmp_lane/dcmp_lane_slow.lib", typical = "build/dcmp_lane/dcmp_lane_typical.lib", fast = "build/dcmp_lane/dcmp_lane_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "Asynchronous board resets, each taken only by the two-flop synchronizer of its own clock."

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "The synchronizers are plain scan flops with no reset bypass, so shifting keeps the same structure."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops after floorplanning and stitches the chains after the clock tree. The RTL ties the scan outputs low."

