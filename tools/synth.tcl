# Synthesis of one level

lassign $argv top out_dir
set kit $::env(KIT_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Read the SS corner, LVT and RVT only, macros last
foreach vt {LVT RVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Bar cells that layout or scan replace later
# Flops other than DFFHQN have no scan twin, and the small xp cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the RTL, macros and partitions as boxes
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
# A grade's settings may define macros of the RTL (SYNTH_DEFINES), such as CPE_GATED_CLOCKS.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top -include rtl -ignore_assertions {*}$defines {*}$boxes {*}$::env(SYNTH_RTL)

# Keep every register of the RTL by name
# The rtl check of sign-off pairs registers by name, so none may be merged or dropped as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Count port budgets from the registers' clock
# The constraints measure them from the mean register arrival, so inputs must not gain the tree's depth.
set_clock_latency 0 [all_clocks]

# Weigh the workload's power where the grade's settings name its port activity
# The design is then run on that activity, and 1% of power is worth 1% of area. Clock gating stays off.
set power_weight {}
if {[info exists ::env(SYNTH_POWER_VCD)] && $::env(SYNTH_POWER_VCD) ne ""} {
    read_activity -scope $::env(SYNTH_POWER_SCOPE) $::env(SYNTH_POWER_VCD)
    set power_weight {-power 1}
}

# Build at high effort
# The lane arithmetic fills the period, and the medium effort placed some 35 ps worse.
synthesize -effort high {*}$power_weight -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.rpt
report_wns > $out_dir/synth_wns.rpt
