# Clock insertion delays of a routed level

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set_thread_count $::env(THREADS)

# Read SS, the routed database and its extraction
foreach vt {LVT RVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(PART_LIB)]} {
    read_liberty $::env(PART_LIB)
}
read_db $build/8_finish.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Sort the clock pins of clk's sinks by kind
set groups [dict create registers {} gates {} srams {} partitions {}]
foreach pin [get_pins -hierarchical */*] {
    set master [get_property [get_property $pin instance] ref_name]
    set port [get_property $pin name]
    if {$master eq "cpe_part" && $port eq "clk"} {
        dict lappend groups partitions $pin
    } elseif {[string match ICG* $master] && $port eq "CLK"} {
        dict lappend groups gates $pin
    } elseif {$master eq "fakeram_256x64" && $port eq "clk"} {
        dict lappend groups srams $pin
    } elseif {[get_property $pin is_register_clock]} {
        foreach clock [get_property $pin clocks] {
            if {[get_property $clock name] eq "clk"} {
                dict lappend groups registers $pin
                break
            }
        }
    }
}

# Print the rising arrival of each kind: mean, least and most
# A clk register behind a clock gate counts too, so the mean is the one the port budgets count from.
foreach kind {registers gates srams partitions} {
    set pins [dict get $groups $kind]
    if {![llength $pins]} {
        puts "clock $level $kind: none"
        continue
    }
    set sum 0.0
    set least 1e9
    set most -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            puts "clock: FAIL [get_full_name $pin] has no arrival"
            exit 1
        }
        set sum [expr {$sum + $arrival}]
        set least [expr {min($least, $arrival)}]
        set most [expr {max($most, $arrival)}]
    }
    puts [format "clock %s %s: %d pins, mean %.1f ps, least %.1f ps, most %.1f ps" $level $kind [llength $pins] \
        [expr {$sum / [llength $pins]}] $least $most]
}
if {![llength [dict get $groups registers]]} {
    puts "clock: FAIL no register of clk found"
    exit 1
}

# Print the gate that coef_valid reaches, whose clock pin times that input
foreach pin [dict get $groups gates] {
    if {[string match u_coef_gate* [get_full_name $pin]]} {
        puts [format "clock %s coefficient gate: %.1f ps" $level [get_property $pin arrival_max_rise]]
    }
}
