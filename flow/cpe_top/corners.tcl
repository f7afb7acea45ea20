# Slow and fast corners for cpe_top
source [file join [file dirname [info script]] open.tcl]

# Read SS and FF, LVT and RVT only, with the routed partition's view of each corner
# The SRAM has a typical view only, so both corners read it.
proc open_corners {previous} {
    define_corners ss ff
    foreach {name library} {ss SS ff FF} {
        foreach vt {LVT RVT} {
            foreach lib [lsort [glob $::kit/lib/NLDM/asap7sc7p5t_*_${vt}_${library}_nldm_2*.lib*]] {
                read_liberty -corner $name $lib
            }
        }
        read_liberty -corner $name $::kit/lib/NLDM/fakeram_256x64.lib
        read_liberty -corner $name $::env(PART_ROUTED)/cpe_part_$name.lib
    }
    read_db $::build/$previous.odb
    source $::kit/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# Read the constraints against the built trees
# The port budgets count from the mean register arrival, which the SDC finds only once the trees are marked built.
proc read_constraints_propagated {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Print setup and hold at each corner
proc report_corners {stage} {
    foreach corner {ss ff} {
        set setup [worst_slack -max -corner $corner]
        set tns [total_negative_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $stage $corner $setup $tns $hold]
        report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
            -digits 1 > $::build/${stage}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $::build/${stage}_hold_$corner.rpt
    }
}
