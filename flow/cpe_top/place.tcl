# cpe_top placement
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
open_stage 3_pdn

# Price the workload's power where the grade's settings name a hook for it
if {[info exists ::env(POWER_HOOK)] && $::env(POWER_HOOK) ne ""} {
    source $::env(POWER_HOOK)
}
set reports $build/reports
file mkdir $reports

# Leave 75% of each layer's tracks to signals, and the bus its own tracks
set_routing_reserve

# Spread the strip's logic away from routing congestion
# The placer's wire model misses that the pass-through bus fills the M4 tracks of its band. Routability mode
# routes the placement globally and swells the cells of overfull gcells. The density stays at the top logic's
# planned 60%, which left 139 tracks of overflow against 67 at 50% (top-place-6).
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# Drop the floorplan's partial blockage
# Detailed placement and its check take every blockage as a hard one, and taps stand under this one.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Stitch the chains by location
stitch_scan_chains

# Add spare clusters over the fast loop, the solve, the register file and the slow loop
# Each cluster is 13 RVT gates and a tie cell, about 1% of the cells in all. The library has no MUX2, so
# AO22x1 stands in for it.
set spare_cells {
    INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2
}
set spare_groups {
    fast_loop 6 {^u_fast_loop\.}
    solve 12 {^u_solve_[xy]\.}
    registers 6 {^u_(axi_regs|status)\.}
    slow_loop 7 {^u_slow_loop\.}
}
place_spares $spare_groups $spare_cells TIELOx1_ASAP7_75t_R

# Buffer the ports and repair slew and load
# scan_en is held by case analysis, which buffer_ports skips, so repair_design buffers it with -case_ports.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
raise_pass_repeaters
detailed_placement
check_placement -verbose

# Recover setup on what remains
# Remapping lets repair rebuild the ripple adders of the combine and solve stages, which sizing alone left 100 ps short.
repair_timing -setup -remap
detailed_placement
check_placement -verbose

# Report timing at the slow corner with derates
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Route globally to judge the bus corridor
global_route -allow_congestion -verbose -guide_file $reports/4_place.guide \
    -congestion_report_file $reports/4_place_congestion.rpt
report_design_area

save_stage 4_place
