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

# Supply bumps: one a rail every 30 um, each on a crossing of that rail's M9
# and M8 straps (VDD at 7.5 + 15k um, VSS at 15k um in both directions)
[power]
sources.VDD = [
  ["M9", 7.5, 7.5], ["M9", 37.5, 7.5], ["M9", 67.5, 7.5], ["M9", 97.5, 7.5], ["M9", 127.5, 7.5], ["M9", 157.5, 7.5], ["M9", 187.5, 7.5], ["M9", 217.5, 7.5], ["M9", 247.5, 7.5], ["M9", 277.5, 7.5], ["M9", 307.5, 7.5], ["M9", 337.5, 7.5], ["M9", 367.5, 7.5],
  ["M9", 7.5, 37.5], ["M9", 37.5, 37.5], ["M9", 67.5, 37.5], ["M9", 97.5, 37.5], ["M9", 127.5, 37.5], ["M9", 157.5, 37.5], ["M9", 187.5, 37.5], ["M9", 217.5, 37.5], ["M9", 247.5, 37.5], ["M9", 277.5, 37.5], ["M9", 307.5, 37.5], ["M9", 337.5, 37.5], ["M9", 367.5, 37.5],
  ["M9", 7.5, 67.5], ["M9", 37.5, 67.5], ["M9", 67.5, 67.5], ["M9", 97.5, 67.5], ["M9", 127.5, 67.5], ["M9", 157.5, 67.5], ["M9", 187.5, 67.5], ["M9", 217.5, 67.5], ["M9", 247.5, 67.5], ["M9", 277.5, 67.5], ["M9", 307.5, 67.5], ["M9", 337.5, 67.5], ["M9", 367.5, 67.5],
  ["M9", 7.5, 97.5], ["M9", 37.5, 97.5], ["M9", 67.5, 97.5], ["M9", 97.5, 97.5], ["M9", 127.5, 97.5], ["M9", 157.5, 97.5], ["M9", 187.5, 97.5], ["M9", 217.5, 97.5], ["M9", 247.5, 97.5], ["M9", 277.5, 97.5], ["M9", 307.5, 97.5], ["M9", 337.5, 97.5], ["M9", 367.5, 97.5],
  ["M9", 7.5, 127.5], ["M9", 37.5, 127.5], ["M9", 67.5, 127.5], ["M9", 97.5, 127.5], ["M9", 127.5, 127.5], ["M9", 157.5, 127.5], ["M9", 187.5, 127.5], ["M9", 217.5, 127.5], ["M9", 247.5, 127.5], ["M9", 277.5, 127.5], ["M9", 307.5, 127.5], ["M9", 337.5, 127.5], ["M9", 367.5, 127.5],
  ["M9", 7.5, 157.5], ["M9", 37.5, 157.5], ["M9", 67.5, 157.5], ["M9", 97.5, 157.5], ["M9", 127.5, 157.5], ["M9", 157.5, 157.5], ["M9", 187.5, 157.5], ["M9", 217.5, 157.5], ["M9", 247.5, 157.5], ["M9", 277.5, 157.5], ["M9", 307.5, 157.5], ["M9", 337.5, 157.5], ["M9", 367.5, 157.5],
  ["M9", 7.5, 187.5], ["M9", 37.5, 187.5], ["M9", 67.5, 187.5], ["M9", 97.5, 187.5], ["M9", 127.5, 187.5], ["M9", 157.5, 187.5], ["M9", 187.5, 187.5], ["M9", 217.5, 187.5], ["M9", 247.5, 187.5], ["M9", 277.5, 187.5], ["M9", 307.5, 187.5], ["M9", 337.5, 187.5], ["M9", 367.5, 187.5],
  ["M9", 7.5, 217.5], ["M9", 37.5, 217.5], ["M9", 67.5, 217.5], ["M9", 97.5, 217.5], ["M9", 127.5, 217.5], ["M9", 157.5, 217.5], ["M9", 187.5, 217.5], ["M9", 217.5, 217.5], ["M9", 247.5, 217.5], ["M9", 277.5, 217.5], ["M9", 307.5, 217.5], ["M9", 337.5, 217.5], ["M9", 367.5, 217.5],
]
sources.VSS = [
  ["M9", 15.0, 15.0], ["M9", 45.0, 15.0], ["M9", 75.0, 15.0], ["M9", 105.0, 15.0], ["M9", 135.0, 15.0], ["M9", 165.0, 15.0], ["M9", 195.0, 15.0], ["M9", 225.0, 15.0], ["M9", 255.0, 15.0], ["M9", 285.0, 15.0], ["M9", 315.0, 15.0], ["M9", 345.0, 15.0],
  ["M9", 15.0, 45.0], ["M9", 45.0, 45.0], ["M9", 75.0, 45.0], ["M9", 105.0, 45.0], ["M9", 135.0, 45.0], ["M9", 165.0, 45.0], ["M9", 195.0, 45.0], ["M9", 225.0, 45.0], ["M9", 255.0, 45.0], ["M9", 285.0, 45.0], ["M9", 315.0, 45.0], ["M9", 345.0, 45.0],
  ["M9", 15.0, 75.0], ["M9", 45.0, 75.0], ["M9", 75.0, 75.0], ["M9", 105.0, 75.0], ["M9", 135.0, 75.0], ["M9", 165.0, 75.0], ["M9", 195.0, 75.0], ["M9", 225.0, 75.0], ["M9", 255.0, 75.0], ["M9", 285.0, 75.0], ["M9", 315.0, 75.0], ["M9", 345.0, 75.0],
  ["M9", 15.0, 105.0], ["M9", 45.0, 105.0], ["M9", 75.0, 105.0], ["M9", 105.0, 105.0], ["M9", 135.0, 105.0], ["M9", 165.0, 105.0], ["M9", 195.0, 105.0], ["M9", 225.0, 105.0], ["M9", 255.0, 105.0], ["M9", 285.0, 105.0], ["M9", 315.0, 105.0], ["M9", 345.0, 105.0],
  ["M9", 15.0, 135.0], ["M9", 45.0, 135.0], ["M9", 75.0, 135.0], ["M9", 105.0, 135.0], ["M9", 135.0, 135.0], ["M9", 165.0, 135.0], ["M9", 195.0, 135.0], ["M9", 225.0, 135.0], ["M9", 255.0, 135.0], ["M9", 285.0, 135.0], ["M9", 315.0, 135.0], ["M9", 345.0, 135.0],
  ["M9", 15.0, 165.0], ["M9", 45.0, 165.0], ["M9", 75.0, 165.0], ["M9", 105.0, 165.0], ["M9", 135.0, 165.0], ["M9", 165.0, 165.0], ["M9", 195.0, 165.0], ["M9", 225.0, 165.0], ["M9", 255.0, 165.0], ["M9", 285.0, 165.0], ["M9", 315.0, 165.0], ["M9", 345.0, 165.0],
  ["M9", 15.0, 195.0], ["M9", 45.0, 195.0], ["M9", 75.0, 195.0], ["M9", 105.0, 195.0], ["M9", 135.0, 195.0], ["M9", 165.0, 195.0], ["M9", 195.0, 195.0], ["M9", 225.0, 195.0], ["M9", 255.0, 195.0], ["M9", 285.0, 195.0], ["M9", 315.0, 195.0], ["M9", 345.0, 195.0],
]
