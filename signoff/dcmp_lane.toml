include = "signoff/dcmp_lane.limits.toml"
design = "designs/dcmp_lane.json"

[files]
synth = "build/dcmp_lane/synth.v"
odb = "build/dcmp_lane/final.odb"
gds = "build/dcmp_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_lane.shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops after floorplanning and stitches the chains after the clock tree. The RTL ties the scan outputs low."
