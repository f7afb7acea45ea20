# Lukuga-CPE top level
include = "signoff/cpe_top.limits.toml"
design = "designs/cpe_top.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "cpe_part"
lef = "build/cpe_part/cpe_part.lef"
gds = "build/cpe_part/cpe_part.gds"
lib = { slow = "build/cpe_part/cpe_part_slow.lib", typical = "build/cpe_part/cpe_part_typical.lib", fast = "build/cpe_part/cpe_part_fast.lib" }
