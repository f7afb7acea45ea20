# Lukuga-CPE top level, two-lane derivative: release 1.1's function (the released RTL with engineering change 1's
# patches) at LANES = 2 with release 1.4's clock gates, built for 0.952 ns in build/l2 on the derivative's partition,
# with engineering change 2 in metal on release 1.5's top
include = ["signoff/cpe_top_l2.limits.toml", "signoff/cpe_top_l2.power.toml"]
design = "$design"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "cpe_part"
lef = "$build/cpe_part/routed/cpe_part.lef"
gds = "$build/cpe_part/cpe_part.gds"
lib = { slow = "$build/cpe_part/routed/cpe_part_ss.lib", typical = "$build/cpe_part/routed/cpe_part_tt.lib", fast = "$build/cpe_part/routed/cpe_part_ff.lib" }
# The derivative's partition is signed off under its own name
report = "build/signoff/cpe_part_l2/report.json"

[vars]
build = "build/l2"
# The design description; make signoff-settle names a copy whose bench lists settle_first_block
design = "designs/cpe_top_l2.json"

# The patched RTL's netlist, and the finished top with engineering change 2 in metal
[files]
synth = "$build/eco1/synth/synth.v"
def = "$build/cpe_top/8_finish.def"
gds = "$build/cpe_top/cpe_top.gds"

# A metal-only change on release 1.5's finished top
# The change needs M1 to M4 and V1 to V3 for its spare gate's pins and wires, so every other metal and via layer is
# held as it was, with the cells, the clock tree and the pins.
[frozen]
start = "$build/cpe_top/base/8_finish.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The register gains an AND gate, which touches its old next state, the gate's output to D, the released core reset
# and the cluster's tie-low net: at most 4 nets (Specification, section Engineering changes)
[[goal]]
figure = "nets_rerouted"
max = 4

# modes
# The constraints read the core clock's period from CPE_CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/cpe_top.func.sdc"]
vars = { CPE_CLK_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/cpe_top.shift.sdc"]

# Ports that the limits leave out: rst_n takes half the cycle, cd_upd_ready the dispersion update's budget
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.476]

[[timing.port]]
name = ["cd_upd_ready"]
modes = ["func"]
input_ns = [0.0, 0.520]

# Scan ports carry no functional data; half a period keeps them timed in func.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.476]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.476]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan is swapped in and stitched after synthesis, so equivalence compares the functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The register file decodes word addresses, and its widest writable field is 23 bits (the clamps)
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "byte-address bits are not decoded, and no writable field reaches bits 23 to 31 (Interface, register map)"
