# cpe_top routing
source [file join [file dirname [info script]] corners.tcl]
open_corners 6_cts
read_constraints_propagated

# Price the workload's power where the grade's settings name a hook for it
if {[info exists ::env(POWER_HOOK)] && $::env(POWER_HOOK) ne ""} {
    source $::env(POWER_HOOK)
}

# Keep signals on M2 to M7 and clocks on M4 to M6
set_routing_layers -signal M2-M7 -clock M4-M6

# Leave 75% of each layer's tracks to signals, and the bus its own tracks
set_routing_reserve

# Count the tracks over capacity in the congestion report
# The global router ends without an error while edges stay over their adjusted capacity, so the report is read.
# What overflow remains, a track or two on a few edges at the pass-through against a reserve cut to 5% in the
# bus band, is left to the detailed router, whose violations the route check holds at zero.
# A route that leaves no overflow stores no congestion markers and writes no report.
proc overflow_tracks {} {
    set tracks 0
    if {[file exists $::build/7_route_congestion.rpt]} {
        set report [open $::build/7_route_congestion.rpt]
        foreach {match count} [regexp -all -inline {congestion:(\d+)} [read $report]] {
            incr tracks $count
        }
        close $report
    } else {
        set markers [[ord::get_db_block] findMarkerCategory "Global route"]
        if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
            error "route: the global route left congestion markers but no report"
        }
    }
    return $tracks
}

# Route globally
file delete $build/7_route_congestion.rpt
global_route -guide_file $build/7_route.guide -congestion_iterations 100 \
    -congestion_report_file $build/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 7_global
puts "route: global overflow [overflow_tracks] tracks"

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 8
raise_pass_repeaters
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "route: repaired overflow [overflow_tracks] tracks"

# Route the repaired design globally again, where the grade's settings ask for it
# The incremental update reroutes only the nets that repair touched, with a few passes over their neighbours, and
# leaves more overflow than a whole route, which spreads the added buffers' nets over the free tracks.
if {[info exists ::env(GLOBAL_REROUTE)] && $::env(GLOBAL_REROUTE) eq "1"} {
    file delete $build/7_route_congestion.rpt
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    global_route -guide_file $build/7_route.guide -congestion_iterations 100 \
        -congestion_report_file $build/7_route_congestion.rpt -verbose
    puts "route: rerouted overflow [overflow_tracks] tracks"
}
estimate_parasitics -global_routing
report_corners 7_global_repaired
save_stage 7_global

# Repair antennas on the global routes
repair_antennas
check_antennas

# Route in detail on M2 to M7, with M1 for pin access only
detailed_route -output_drc $build/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $build/7_route_antenna.rpt

save_stage 7_route

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_corners 7_route
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/7_route_drv.rpt
report_design_area
