# Lukuga-CPE partition
include = "signoff/cpe_part.limits.toml"
design = "designs/cpe_part.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
