# Stage set-up for cpe_top

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the SS corner, LVT and RVT only, then the macros and the partition
proc read_libraries {} {
    foreach vt {LVT RVT} {
        foreach lib [lsort [glob $::kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
    read_liberty $::kit/lib/NLDM/fakeram_256x64.lib
    read_liberty $::env(PART_LIB)
}

# Continue from the database of an earlier stage
proc open_stage {previous} {
    read_libraries
    read_db $::build/$previous.odb
    read_sdc $::env(SDC)
    source $::kit/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# Keep a database for the next stage and a DEF for other tools
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    puts "stage $name saved"
}

# Registers reached from some nets through logic, forward or backward
# Buffers that synthesis or repair put on a port stand between the port and its register.
proc nearest_registers {nets direction} {
    set found [dict create]
    set seen [dict create]
    set queue $nets
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$wanted} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[[$inst getMaster] isSequential]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
                    continue
                }
                set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$onward} {
                    lappend queue $next
                }
            }
        }
    }
    return [dict values $found]
}

# Nets of the ports whose names match a pattern
proc port_nets {pattern} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}

# Heights of the bus band and of its upper part, from the pass-through pins, in microns
# The upper part is where the pins stand on M4 as well as M6.
proc bus_band {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band {1e9 -1e9}
    set upper {1e9 -1e9}
    foreach bterm [$block getBTerms] {
        if {![string match sym_in_* [$bterm getName]]} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set low [expr {[$box yMin] / double($dbu)}]
                set high [expr {[$box yMax] / double($dbu)}]
                set band [list [expr {min([lindex $band 0], $low)}] [expr {max([lindex $band 1], $high)}]]
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set upper [list [expr {min([lindex $upper 0], $low)}] [expr {max([lindex $upper 1], $high)}]]
                }
            }
        }
    }
    return [list $band $upper]
}

# Set the routing reserve, with almost none on the bus band's M4 and M6
# The band's wires run straight from pin to pin on their own tracks and need no room for detours, while the
# reserve elsewhere keeps room for the strip logic's pin access. Region adjustments only cut capacity, so the
# layers get 5% and a further cut outside the band, 25% in all there. M2 gets 5% only in the band's upper
# part, which holds almost no cells.
proc set_routing_reserve {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [bus_band] band upper
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    foreach layer {M3 M5 M7} {
        set_global_routing_layer_adjustment $layer 0.25
    }
    foreach layer {M2 M4 M6} range [list $upper $band $band] {
        lassign $range low high
        set_global_routing_layer_adjustment $layer 0.05
        set_global_routing_region_adjustment [list 0 0 $width $low] -layer $layer -adjustment 0.21
        set_global_routing_region_adjustment [list 0 $high $width $height] -layer $layer -adjustment 0.21
        puts "routing reserve: 5% on $layer from [format %.2f $low] to [format %.2f $high] um, 25% elsewhere"
    }
}

# Move the pass-through's repeaters between its register columns into the bus band's upper part
# Repair puts a bit's buffers and inverter on the straight line between its two registers, so a bit whose
# registers stand low in their columns would run through the band's lower part, where the centre logic leaves
# no room. Each such cell moves up to the height of the bit's first cell in the upper part, or where there is
# none yet, to a height in the upper part in the order of the bit's own. A cell that a later repair adds on
# the bend then moves along it, and the wire keeps its length. The next legalisation finds the cells sites.
proc raise_pass_repeaters {} {
    if {![pass_columns]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [bus_band] band upper
    lassign $band band_low
    lassign $upper upper_low upper_high
    set lowest [expr {round($upper_low * $dbu)}]
    set west [[lindex [[$block findRegion pass_stage1] getBoundaries] 0] xMax]
    set east [[lindex [[$block findRegion pass_stage2] getBoundaries] 0] xMin]
    set scale [expr {($upper_high - $upper_low) / ($upper_low - $band_low)}]
    set moved 0
    foreach register [nearest_registers [port_nets sym_in_*] forward] {
        # Gather the bit's buffers and inverters, from the register's output to the next registers
        set chain {}
        set queue {}
        foreach iterm [$register getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    continue
                }
                set inputs 0
                set outputs {}
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal]} {
                        incr inputs
                    } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend outputs [$other getNet]
                    }
                }
                if {$inputs != 1 || [llength $outputs] != 1} {
                    continue
                }
                lappend chain $inst
                lappend queue [lindex $outputs 0]
            }
        }

        # Keep those between the columns and outside every fence
        set free {}
        set level ""
        foreach inst $chain {
            lassign [$inst getLocation] x y
            if {[$inst getGroup] ne "NULL" || $x <= $west || $x >= $east} {
                continue
            }
            if {$y >= $lowest} {
                if {$level eq ""} {
                    set level $y
                }
            } else {
                lappend free $inst
            }
        }

        # Raise the bit's cells in the lower part
        foreach inst $free {
            lassign [$inst getLocation] x y
            if {$level eq ""} {
                set height [expr {max($y / double($dbu), $band_low)}]
                set level [expr {round(($upper_low + ($height - $band_low) * $scale) * $dbu)}]
            }
            $inst setLocation $x $level
            incr moved
        }
    }
    puts "pass repeaters: $moved moved into the bus band's upper part"
}

# Put the clock buffers that feed only a pass-through stage block into its fence
# The tree builder's buffers join no group, so the legaliser lines them up along the fence's edge, on the first
# rows above the bus band, whose tracks the blocks' own wiring then crowds.
proc join_pass_trees {} {
    if {![info exists ::env(PASS_GROUP_TREES)] || $::env(PASS_GROUP_TREES) ne "1"} {
        return
    }
    set block [ord::get_db_block]
    foreach name {pass_stage1 pass_stage2} {
        set group [$block findGroup $name]
        set members [dict create]
        foreach inst [$group getInsts] {
            dict set members [$inst getName] 1
        }
        set joined 0
        set changed 1
        while {$changed} {
            set changed 0
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [dict exists $members [$inst getName]]} {
                    continue
                }
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || $output eq ""} {
                    continue
                }
                set net [$output getNet]
                if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                    continue
                }
                set loads 0
                set inside 1
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                        if {![dict exists $members [[$iterm getInst] getName]]} {
                            set inside 0
                        }
                    }
                }
                if {$loads && $inside} {
                    $group addInst $inst
                    dict set members [$inst getName] 1
                    incr joined
                    set changed 1
                }
            }
        }
        puts "pass trees: $joined clock buffers joined $name"
    }
}

# Whether the grade's settings stand the pass-through in columns
proc pass_columns {} {
    return [expr {[info exists ::env(PASS_COLUMNS)] && $::env(PASS_COLUMNS) eq "1"}]
}
