include = "signoff/dcmp_decoder.limits.toml"
design = "designs/dcmp_decoder.json"

[files]
synth = "build/dcmp_decoder/synth.v"
odb = "build/dcmp_decoder/final.odb"
gds = "build/dcmp_decoder/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_decoder.shift.sdc"]

# Port budgets
# Functional ports are registered at their pins here and in the top, so each side gets half the period.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops after floorplanning and stitches the chains after the clock tree. The RTL ties the scan outputs low."
