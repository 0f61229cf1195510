# Copy lane, revision B (the functional ECO)
include = "signoff/dcmp_lane.limits.toml"
design = "eco/dcmp_lane_b.json"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

# [files] and [frozen] come with the physical ECO, which starts from revision A's
# routed lane. Until a make target builds revision B's netlist and layout, this
# configuration serves the design check alone.
