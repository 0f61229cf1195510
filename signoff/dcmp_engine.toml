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

# Inputs and outputs fixed by the interface (Interface, AXI4-Lite slave and register map)
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "Address bits [1:0] and the protection inputs are ignored by the interface: every register is a word, and protection is not used."

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "No register has a writable bit above bit 2 (CTRL has its fields in [2:0] and IRQ_STATUS in [1:0]), so the upper write data and its byte strobes 1 to 3 reach nothing."

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "A response is OKAY (0b00) or SLVERR (0b10), never EXOKAY or DECERR, so bit 0 of each is always 0."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "Asynchronous board resets, each taken only by the two-flop synchronizer of its own clock."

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
