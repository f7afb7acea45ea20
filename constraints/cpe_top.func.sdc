# cpe_top functional mode

# Core clock
# The period is 952 ps in the 1050 MHz grade. The 1100 MHz grade's build and its sign-off configuration name
# 909 in CPE_CLK_PERIOD_PS; axi_clk follows as its half, and so do the budgets below that are half a cycle.
set cpe_period [expr {[info exists ::env(CPE_CLK_PERIOD_PS)] ? $::env(CPE_CLK_PERIOD_PS) : 952}]
set cpe_half [expr {round(0.5 * $cpe_period)}]
create_clock -name clk -period $cpe_period [get_ports clk]

# AXI4-Lite clock
# The chip's clock controller divides clk by two and delivers the result on a port of its own, so axi_clk is
# generated at that port with no path from clk. Its latency starts at the port, and the allowed difference
# between the two ports' arrivals is carried by the inter-clock uncertainty below.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# Propagate both trees once they are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Add the port arrival difference between the clocks
# The integration holds each axi_clk edge within 20 ps of the clk edge it coincides with, early or late.
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup 50 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 30 -from [get_clocks $launch] -to [get_clocks $capture]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much
# fakeram_256x64 has a typical view only, which also stands in at the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold the scan enable low
# The functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port delays from the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Phase-error input and corrections
set_input_delay {*}$core -max 430 [get_ports pe_*]
set_input_delay {*}$core -min 0 [get_ports pe_*]
set_output_delay {*}$core -max 480 [get_ports corr_*]
set_output_delay {*}$core -min 0 [get_ports corr_*]

# Equalizer pass-through
set_input_delay {*}$core -max 380 [get_ports sym_in_*]
set_input_delay {*}$core -min 0 [get_ports sym_in_*]
set_output_delay {*}$core -max 420 [get_ports sym_out_*]
set_output_delay {*}$core -min 0 [get_ports sym_out_*]

# Dispersion update
# The compensator drives ready with the same timing as it receives valid and data.
set cd_inputs [get_ports -filter "direction == input" cd_upd_*]
set cd_outputs [get_ports -filter "direction == output" cd_upd_*]
set_input_delay {*}$core -max 520 $cd_inputs
set_input_delay {*}$core -min 0 $cd_inputs
set_output_delay {*}$core -max 520 $cd_outputs
set_output_delay {*}$core -min 0 $cd_outputs

# Core reset
set_input_delay {*}$core -max $cpe_half [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# AXI4-Lite port and its reset
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 860 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 860 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan ports
# No functional data crosses them, so each side of the boundary takes half the period. Bit 40 is the axi_clk chain.
set scan_axi_in [get_ports {scan_in[40]}]
set scan_axi_out [get_ports {scan_out[40]}]
set scan_core_in [get_ports -filter "full_name != scan_in\[40\]" scan_in*]
set scan_core_out [get_ports -filter "full_name != scan_out\[40\]" scan_out*]
set_input_delay {*}$core -max $cpe_half $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $cpe_half $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$axi -max $cpe_half $scan_axi_in
set_input_delay {*}$axi -min 0 $scan_axi_in
set_output_delay {*}$axi -max $cpe_half $scan_axi_out
set_output_delay {*}$axi -min 0 $scan_axi_out
