# cpe_top scan shift mode

# Shift clocks
# The clock controller runs both ports at the shift rate in phase, so axi_clk stays generated from clk.
create_clock -name clk -period 10000 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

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

# Hold the scan enable high
# This mode only shifts, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port delays from the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Split the ports by clock
# The AXI4-Lite port and the last scan chain belong to axi_clk, every other data port to clk.
set axi_inputs [get_ports -filter "direction == input" {s_axi_* scan_in[40]}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* scan_out[40]}]
set core_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk scan_en} || [string match s_axi_* $name] || $name eq "scan_in\[40\]"} {
        continue
    }
    lappend core_inputs $port
}
set core_outputs {}
foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    if {[string match s_axi_* $name] || $name eq "scan_out\[40\]"} {
        continue
    }
    lappend core_outputs $port
}

# Give every port half the period
# Only the chains carry data while shifting, and half the period leaves the tester and the chains the same share.
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max 5000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 5000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
