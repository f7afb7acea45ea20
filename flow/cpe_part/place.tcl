# cpe_part placement
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
open_stage 3_pdn

# Price the workload's power where the grade's settings name a hook for it
if {[info exists ::env(POWER_HOOK)] && $::env(POWER_HOOK) ne ""} {
    source $::env(POWER_HOOK)
}
set_routing_layers -signal M2-M6 -clock M4-M6

# Search harder in placement and repair
# The CORDIC and weight stages fill the whole period, and the normal effort left them 12 ps further off.
set_effort high

# Place for timing
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# Stitch the chains on the first placement
stitch_scan_chains 8

# Add spare clusters over the lanes and the coefficient path
# The coefficient path runs from the coefficient and latched registers through the unwrap and correction sets
# to each lane's polynomial evaluators. Each cluster is 13 RVT gates and a tie cell, about 1% of the cells in all.
# The library has no MUX2, so AO22x1 stands in for it.
set spare_cells {
    INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2
}
set lanes [expr {[llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {pe_data*}]] / 32}]
set spare_groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend spare_groups lane$lane 8 [format {^g_lane\[%d\]\.} $lane]
}
lappend spare_groups coef 8 {^(coef|latched|unwrap_e[12]|correction_s1)\[|\.u_(unwrap|correction)_eval\.}
place_spares $spare_groups $spare_cells TIELOx1_ASAP7_75t_R

# Buffer the ports and repair slew, load and fan-out
# This also builds the tree on scan_en, which reaches every scan flop and clock gate.
buffer_ports
estimate_parasitics -placement
repair_design

# Repair setup on the ideal clock
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Report timing at SS with derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_place_drv.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
save_stage 4_place
