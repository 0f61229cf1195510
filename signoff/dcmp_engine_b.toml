# Engine, revision B: revision A's top with the lanes of the functional ECO
include = ["signoff/dcmp_engine.limits.toml", "signoff/dcmp_engine.common.toml"]
design = "eco/dcmp_engine_b.json"

# make eco-top writes these from revision A's top and B's lane
[files]
synth = "build/eco/dcmp_engine/synth.v"
odb = "build/eco/dcmp_engine/final.odb"
gds = "build/eco/dcmp_engine/final.gds"

[[macro]]
name = "dcmp_lane"
lef = "build/eco/dcmp_lane/dcmp_lane.lef"
gds = "build/eco/dcmp_lane/final.gds"
lib = { slow = "build/eco/dcmp_lane/dcmp_lane_slow.lib", typical = "build/eco/dcmp_lane/dcmp_lane_typical.lib", fast = "build/eco/dcmp_lane/dcmp_lane_fast.lib" }
report = "build/signoff/dcmp_lane_b/report.json"

# The top is revision A's layout, cell for cell. Its start is A's DEF, because
# B's database is a copy of A's and sign-off refuses a start that is the
# layout itself.
[frozen]
start = "build/dcmp_engine/final.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
