# cpe_part scan insertion

# Replace a cell by another master of the same name and nets
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    return $twin
}

# Swap every flop for its scan twin
# The kit's mux-D flop with a high clock is SDFH, which has only QN like DFFHQN, so the data polarity stays.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} continue
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master -> size vt]} {
            if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
                error "scan: $master ([$inst getName]) has no scan twin"
            }
            continue
        }
        set twin [replace_master $inst [$db findMaster SDFHx${size}_ASAP7_75t_$vt]]
        [$twin findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: swapped $swapped flops"
    return $swapped
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
        $iterm connect $net
    }
    return $net
}

# Remove ties and buffers that drive nothing
proc sweep_net {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            sweep_net $input
        }
    }
    odb::dbNet_destroy $net
}

# Stitch chains by location
# Flops are split into equal vertical strips. Each chain climbs the west half of its strip and comes
# back down the east half, so it starts and ends near its ports on the south edge.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set order [concat \
            [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $previous
        }
        foreach entry $order {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set previous [output_net [$inst findITerm QN]]
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL"} {
            sweep_net $tied
        }
        $scan_out connect $previous
        puts "scan: chain $chain has [llength $order] flops"
    }
}
