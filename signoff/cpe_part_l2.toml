# Lukuga-CPE partition, two-lane derivative: the same module at LANES = 2 with release 1.4's clock gates, built for
# 0.952 ns in build/l2
include = "signoff/cpe_part_l2.limits.toml"
design = "designs/cpe_part_l2.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[vars]
build = "build/l2"

[files]
synth = "$build/cpe_part/synth.v"
def = "$build/cpe_part/8_finish.def"
gds = "$build/cpe_part/cpe_part.gds"

# modes
# The constraints read the core clock's period from CPE_CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/cpe_part.func.sdc"]
vars = { CPE_CLK_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/cpe_part.shift.sdc"]

# Port budgets of the partition, as in the 1050 MHz grade. The limits give the top's
# ports only, so these follow the top's pipeline: pe_ and corr_ take the top ports'
# budgets plus 20 ps of wire, and sum_ and coef_ cross to top registers one cycle away.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["pe_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.666]

[[timing.port]]
name = ["rst_n", "part_id*"]
modes = ["func"]
input_ns = [0.0, 0.476]

[[timing.port]]
name = ["corr_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["sum_*", "frame_err", "hist_full"]
modes = ["func"]
output_ns = [0.0, 0.666]

# Scan ports carry no functional data; a short budget keeps them timed in func.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.048]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.048]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan is swapped in and stitched after synthesis, so equivalence compares the functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
