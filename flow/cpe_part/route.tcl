# cpe_part routing
source [file join [file dirname [info script]] corners.tcl]
open_corners 6_cts
read_constraints_propagated

# Price the workload's power where the grade's settings name a hook for it
if {[info exists ::env(POWER_HOOK)] && $::env(POWER_HOOK) ne ""} {
    source $::env(POWER_HOOK)
}

# Keep signals on M2 to M6 and clocks on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6

# Reserve room for pin access and vias on the lower layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20

# Route globally
global_route -guide_file $build/7_route.guide -congestion_iterations 50 \
    -congestion_report_file $build/7_route_congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_corners 7_global
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 7_global_repaired

# Repair antennas on the global routes
repair_antennas
check_antennas

# Route in detail on M2 to M6, with M1 for pin access only
# With M1 open to wiring, one AOI221x1 pin beside an abutting inverter stayed out of reach (M1 corner spacing).
detailed_route -output_drc $build/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas -report_file $build/7_route_antenna.rpt

save_stage 7_route

# Report timing on extracted wires
# Extraction drops the router's patches, so it runs after the database is written.
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_corners 7_route
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/7_route_drv.rpt
report_design_area
