include = ["signoff/dcmp_engine.limits.toml", "signoff/dcmp_engine.common.toml"]
design = "designs/dcmp_engine.json"

[files]
synth = "build/dcmp_engine/synth.v"
odb = "build/dcmp_engine/final.odb"
gds = "build/dcmp_engine/final.gds"

[[macro]]
name = "dcmp_lane"
lef = "build/dcmp_lane/dcmp_lane.lef"
gds = "build/dcmp_lane/final.gds"
lib = { slow = "build/dcmp_lane/dcmp_lane_slow.lib", typical = "build/dcmp_lane/dcmp_lane_typical.lib", fast = "build/dcmp_lane/dcmp_lane_fast.lib" }
