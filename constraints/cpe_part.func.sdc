# cpe_part functional mode (ps, fF)

# Core clock
# The period is 952 ps in the 1050 MHz grade. The 1100 MHz grade's build and its sign-off configuration name
# 909 in CPE_CLK_PERIOD_PS; the budgets below that are shares of the cycle follow it.
set cpe_period [expr {[info exists ::env(CPE_CLK_PERIOD_PS)] ? $::env(CPE_CLK_PERIOD_PS) : 952}]
create_clock -name clk -period $cpe_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan held off
# The functional mode never shifts, so the enable is held low and only capture paths are timed.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Phase errors from the north edge
# The top's 430 ps plus 20 ps for its port buffer and the 4 um feed from the die edge.
set_input_delay {*}$outside -max 450 [get_ports {pe_valid pe_sob pe_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pe_valid pe_sob pe_data[*]}]

# Corrections to the north edge
# The top's 480 ps plus 20 ps for the same feed.
set_output_delay {*}$outside -max 500 [get_ports {corr_valid corr_first corr_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {corr_valid corr_first corr_data[*]}]

# Partial sums and status to the top
# Launched by the output register at the south edge. The top keeps 70% of the cycle for the wire to its pair register.
set_output_delay {*}$outside -max [expr {round(0.7 * $cpe_period)}] [get_ports {sum_* frame_err hist_full}]
set_output_delay {*}$outside -min 0 [get_ports {sum_* frame_err hist_full}]

# Coefficient broadcast from the top
# Captured by the coefficient register at the south edge. The top keeps 70% for up to 250 um of strip from its centre.
set_input_delay {*}$outside -max [expr {round(0.7 * $cpe_period)}] [get_ports coef_*]
set_input_delay {*}$outside -min 0 [get_ports coef_*]

# Reset and partition index
# Half the cycle brings rq4 from the top, and half feeds the partition's own reset tree.
# The index is tied off at the top and is timed alike, so it needs no exception.
set_input_delay {*}$outside -max [expr {round(0.5 * $cpe_period)}] [get_ports {rst_n part_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n part_id[*]}]

# Scan ports
# No functional data crosses them and a chain can end anywhere in the partition, so they keep 5% of the cycle
# outside and the rest inside. Sign-off refuses a budget of 0.
set_input_delay {*}$outside -max [expr {round(0.05 * $cpe_period)}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {round(0.05 * $cpe_period)}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
