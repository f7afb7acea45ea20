# cpe_top scan insertion

# Replace each DFFHQN with the SDFH of the same drive and Vt
# The two masters differ in pin count, which swapMaster refuses, so each flop is rebuilt under its own name.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} $master -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}__scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $twin rename $name
        incr swapped
    }

    # Refuse a register that has no scan twin
    foreach cell [all_registers -cells] {
        set master [get_property $cell ref_name]
        if {![string match SDFH* $master] && ![string match ICG* $master] && $master ni {cpe_part fakeram_256x64}} {
            error "scan: [get_full_name $cell] ($master) has no scan twin"
        }
    }
    puts "scan: $swapped flops swapped to scan flops"
}

# Net on an output pin, made if the pin drives nothing yet
proc driven_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[[$iterm getInst] getName]"]
        $iterm connect $net
    }
    return $net
}

# True of a net that feeds nothing
proc unloaded {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {![llength [$net getBTerms]]}]
}

# Remove the tie cells and buffers that hold a net constant
proc sweep_constant {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            error "scan: [$net getName] is driven by [$inst getName] ($master), not by a tie cell"
        }
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [$other getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[unloaded $input]} {
                sweep_constant $input
            }
        }
    }
    if {[unloaded $net]} {
        odb::dbNet_destroy $net
    }
}

# Link one chain from a scan input port to a scan output port
# The output port is tied low in the RTL. Its tie cell is removed and the port joins the last flop's output.
proc link_chain {index flops} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [driven_net [$inst findITerm QN]]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        sweep_constant $tied
    }
    $scan_out connect $previous
    puts "scan: chain $index has [llength $flops] flops"
}

# Order flops up the west half of a strip and back down the east half
# Both ends of the chain then lie at the south edge, where its ports are.
proc strip_order {flops} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set middle [expr {[llength $located] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $located 0 [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $located $middle end]]]
    return [lmap entry $order {lindex $entry 2}]
}

# Stitch the top's own chains by location, 8 on clk in vertical strips and 1 on axi_clk
# The partitions' 32 chains pass straight from the top's ports to the partitions' own, so they need no stitching here.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set axi [dict create]
    foreach cell [all_registers -clock [get_clocks axi_clk] -cells] {
        dict set axi [get_full_name $cell] 1
    }
    set core_flops {}
    set axi_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        # The database escapes the brackets of bus names, which the timer's names leave plain
        if {[dict exists $axi [string map {\\ {}} [$inst getName]]]} {
            lappend axi_flops $inst
        } else {
            lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
        }
    }
    set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
    set total [llength $core_flops]
    for {set chain 0} {$chain < 8} {incr chain} {
        set strip [lrange $core_flops [expr {$chain * $total / 8}] [expr {($chain + 1) * $total / 8 - 1}]]
        link_chain [expr {32 + $chain}] [strip_order $strip]
    }
    link_chain 40 [strip_order $axi_flops]

    # Check that every partition chain reaches the top's ports, through buffers that placement may add
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cpe_part"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match scan_in* $pin] && ![string match scan_out* $pin]} {
                continue
            }
            if {![reaches_port [$iterm getNet] [expr {[string match scan_in* $pin] ? "backward" : "forward"}]]} {
                error "scan: [$inst getName]/$pin does not reach a port"
            }
        }
    }
}

# True of a net that reaches a port directly or through buffers and inverters
proc reaches_port {net direction} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            set master [[$iterm getInst] getMaster]
            if {!$wanted || ![regexp {^(BUF|INV)} [$master getName]]} {
                continue
            }
            foreach other [[$iterm getInst] getITerms] {
                set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$onward} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return 0
}
