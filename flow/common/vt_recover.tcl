# Threshold-voltage recovery of a placed level

estimate_parasitics -placement

# RVT share to reach, with room for the LVT buffers of clock tree and hold repair
set rvt_target [expr {[info exists ::env(RVT_TARGET)] ? $::env(RVT_TARGET) : 35.0}]
set slack_floor 60.0
set batch 1000

# Count logic cells by threshold voltage
proc rvt_share {} {
    set rvt 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L)$} $master -> vt] || [string match TAPCELL* $master]} continue
        incr total
        if {$vt eq "R"} {
            incr rvt
        }
    }
    return [expr {100.0 * $rvt / $total}]
}

# Worst setup slack at an instance's outputs
proc output_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swap the LVT cells with most slack to RVT, a batch at a time
# Slacks move after each batch, so they are read again, and a batch that worsens the worst slack is undone.
set start_wns [worst_slack -max]
puts "vt: RVT [format %.1f [rvt_share]]% at start, worst slack [format %.1f $start_wns] ps"
while {[rvt_share] < $rvt_target} {
    set candidates {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_L $master] || [string match ICG* $master]} continue
        set slack [output_slack $inst]
        if {$slack > $slack_floor} {
            lappend candidates [list $slack $inst $master]
        }
    }
    if {![llength $candidates]} {
        puts "vt: no LVT cell left with more than $slack_floor ps"
        break
    }
    set swapped {}
    foreach entry [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$batch - 1}]] {
        lassign $entry slack inst master
        set twin [get_lib_cells -quiet */[string range $master 0 end-1]R]
        if {[llength $twin] == 0} continue
        replace_cell $inst [lindex $twin 0]
        lappend swapped [list $inst $master]
    }
    estimate_parasitics -placement
    set wns [worst_slack -max]
    if {$wns < $start_wns - 1.0} {
        foreach entry $swapped {
            lassign $entry inst master
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
        }
        estimate_parasitics -placement
        puts "vt: batch undone, it took the worst slack to [format %.1f $wns] ps"
        break
    }
    puts "vt: swapped [llength $swapped], RVT [format %.1f [rvt_share]]%, worst slack [format %.1f $wns] ps"
}

# Refuse a level under the specification's share
set share [rvt_share]
puts "vt: RVT [format %.1f $share]% of logic cells"
if {$share < 30.0} {
    error "vt: RVT at [format %.1f $share]% is under 30%"
}

# Report timing at SS with derates and uncertainty
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/5_vt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/5_vt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_vt_drv.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
