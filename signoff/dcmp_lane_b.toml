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
except = [
  "_05125_", "_05126_", "_05127_", "_05128_", "_05129_", "_05130_", "_05131_", "_05132_", "_05133_",
  "_05134_", "_05135_", "_05136_", "_05137_", "_05138_", "_05139_", "_05140_", "_05141_", "_05142_",
  "_05143_", "_05144_", "_05145_", "_05146_", "_05147_", "_05148_", "_05149_", "_05302_", "_05306_",
  "_05308_", "_05309_", "_05310_", "_05312_", "_05313_", "_05314_", "_05315_", "_05316_", "_05317_",
  "_05318_", "_05319_", "_05320_", "_05321_", "_05322_", "_05323_", "_05324_", "_05325_", "_05326_",
  "_05327_", "_05328_", "_05329_", "_05330_", "_05331_", "_05332_", "_05492_", "_05496_", "_05498_",
  "_05499_", "_05502_", "_05503_", "_05504_", "_05507_", "_05508_", "_05509_", "_05510_", "_05511_",
  "_05512_", "_05515_", "_05526_", "_05527_", "_05528_", "_05529_", "_06053_", "_06198_", "_06199_",
  "_08013_", "_08329_", "_08330_", "_08331_", "_08437_", "_08454_", "_08455_", "_08456_", "_08457_",
  "_08484_", "_08485_", "_08486_", "_08487_", "_08494_", "_08495_", "_08496_", "_08497_", "_08503_",
  "_08504_", "_08505_", "_08508_", "_08521_", "_08522_", "_08523_", "_08587_", "_08674_", "_08700_",
  "_08701_", "_08702_", "_08718_", "_08728_", "_08736_", "_08737_", "_08741_", "_08743_", "_08744_",
  "_08745_", "_08752_", "_08753_", "_08755_", "_08756_", "_08762_", "_08763_", "_08764_", "_08765_",
  "_08771_", "_08772_", "_08773_", "_08774_", "_08780_", "_08781_", "_08782_", "_08783_", "_08789_",
  "_08790_", "_08791_", "_08792_", "_08798_", "_08799_", "_08800_", "_08801_", "_10226_", "_10227_",
  "_10232_", "_10235_", "_10237_", "_10238_", "_10239_", "*u_port.u_sram/place1141",
  "*u_port.u_sram/place1142", "*u_port.u_sram/place1143", "*u_port.u_sram/place1144",
  "*u_port.u_sram/place1145", "*u_port.u_sram/place1146", "*u_port.u_sram/place1147",
  "*u_port.u_sram/place1116", "*u_port.u_sram/place1117", "*u_port.u_sram/place1118",
  "*u_port.u_sram/place1119", "*u_port.u_sram/place1120", "*u_port.u_sram/place1121",
  "*u_port.u_sram/place1138", "place1166", "place1236", "place1237", "place1249", "defer_hold$_SDFF_PN0_",
]
reason = "The ECO removes the 158 gates and buffers of revision A that its patch leaves without a load, and adds the defer_hold flop, which joins op_ready's clock leaf and scan chain. Its other new cells and buffers are free-site additions that the placement and clock-tree items do not count, and the cells of A that it resizes keep their origins."

# The ECO's cell budget: at most 250 lane cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
