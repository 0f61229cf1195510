# Engine with revision B's lanes (the functional ECO)
include = "signoff/dcmp_engine.limits.toml"
design = "eco/dcmp_engine_b.json"

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

# [files] and [frozen] come with the physical ECO, which starts from revision A's
# routed lane and leaves the decoder and the top as they are. Until a make target
# builds revision B's netlists and layouts, this configuration serves the design
# and bench checks alone.
