# Engineering change 1 on the routed top

set kit $::env(KIT_DIR)
set out $::env(ECO_DIR)
set step $::env(ECO_STEP)
set_thread_count $::env(THREADS)
file mkdir $out

# Registers whose reset value changes, with the reset net that each one's gate takes
# Each register gets an AND of its old next state and a net that is high once its reset ends, in front of its D
# pin, from a spare AO22x1 whose second pair of inputs stays on the cluster's tie-low net. Where the nearest such
# net is the reset itself, a spare inverter of the same cluster makes it: the port's own buffer output would give
# a path from s_axi_aresetn with 7 ps of hold at FF, and the inverter's delay keeps it above 20 ps.
set edits {
    u_axi_regs.slow_en       axi_reset_asserted   eco1_slow_en
    u_combine.shadow_slow_en core_reset_released  eco1_shadow_slow_en
}
set change eco1
set name cpe_top_$change

set spare_group registers
set gate_master AO22x1_ASAP7_75t_R
set inverter_master INVx2_ASAP7_75t_R

# Take a later change's registers and layout name from its own file
if {[info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
}

# Route the changed nets on the lowest layers only
set bottom_layer M2
set top_layer M4

# Read the abstracts of every master, for the steps that start from a DEF
proc read_views {} {
    foreach lef [list $::kit/lef/asap7_tech_1x_201209.lef $::kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $::kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $::kit/lef/fakeram_256x64.lef $::env(PART_LEF)] {
        read_lef $lef
    }
}

# Names without the escapes of the database
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Read the nets that the change touches
proc touched_nets {} {
    set file [open $::out/eco_nets.txt]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return $names
}

# The one register that synthesis made of an RTL register
# Synthesis names a register's cell after the RTL register, followed by its type.
proc find_register {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[string first "$name\$_" [plain [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: $name matches [llength $found] registers"
    }
    return [lindex $found 0]
}

# The net that is high while s_axi_aresetn is asserted: the inverter behind the port's input buffer
proc axi_reset_asserted {block {register {}}} {
    set net [[$block findBTerm s_axi_aresetn] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco: s_axi_aresetn does not reach its logic through one buffer"
    }
    set buffered [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    foreach iterm [$buffered getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            return [list [[[$iterm getInst] findITerm Y] getNet] asserted]
        }
    }
    error "eco: no inverter on [$buffered getName], the buffered s_axi_aresetn"
}

# The net that is high once the core reset is released: the inverted output of the last reset flop
proc core_reset_released {block {register {}}} {
    set last [find_register $block u_reset.rq4]
    set net [[$last findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            return [list [[[$iterm getInst] findITerm Y] getNet] released]
        }
    }
    error "eco: no inverter on [$net getName], the core reset flop's output"
}

# Whether a net's wiring stays on M4 and below
proc low_wired {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    set low 1
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 4} {
            set low 0
        }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::delete_dbShape $shape
    return $low
}

# The released core reset on the net of its buffer tree nearest a register, among the nets wired on M4 and below
# The change routes the net that it takes again from scratch, on M2 to M4 only, so a net with wiring on the
# upper layers would move those layers too.
proc core_reset_released_near {block register} {
    lassign [core_reset_released $block] net
    lassign [$register getLocation] rx ry
    set best NULL
    set best_distance 1e30
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue candidate]
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
            if {![low_wired $candidate]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $rx) + abs($y - $ry)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $candidate
            }
        }
    }
    if {$best eq "NULL"} {
        error "eco: no net of the released core reset is wired on M4 and below"
    }
    return [list $best released]
}

# Spare cells of some masters with open outputs, from the group's cluster nearest a place
proc nearest_spares {block group masters place} {
    lassign $place x y
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {![regexp "^spare_${group}_(\\d+)_\\d+\$" [$inst getName]]} continue
        set cluster [lindex [split [$inst getName] _] end-1]
        lassign [$inst getLocation] sx sy
        dict lappend clusters $cluster [list $inst $sx $sy]
    }
    set best {}
    set best_distance 1e30
    dict for {cluster members} $clusters {
        set free [dict create]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member inst sx sy
            incr sum_x $sx
            incr sum_y $sy
            set master [[$inst getMaster] getName]
            if {$master in $masters && [[$inst findITerm Y] getNet] eq "NULL" && ![dict exists $free $master]} {
                dict set free $master $inst
            }
        }
        if {[dict size $free] != [llength [lsort -unique $masters]]} continue
        set distance [expr {abs($sum_x / [llength $members] - $x) + abs($sum_y / [llength $members] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lmap master $masters {dict get $free $master}]
        }
    }
    if {$best eq ""} {
        error "eco: no $group cluster has a free [join $masters { and }] left"
    }
    return $best
}

# Move a pin from its net to another
proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Rewire the spares on release 1.0's routed database
if {$step eq "connect"} {
    read_db $::env(ECO_START)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set touched [dict create]
    foreach {register reset prefix} $edits {
        set inst [find_register $block $register]
        set d_pin [$inst findITerm D]
        set next_state [$d_pin getNet]
        lassign [$reset $block $inst] reset_net polarity
        set masters [expr {$polarity eq "asserted" ? [list $gate_master $inverter_master] : [list $gate_master]}]
        lassign [nearest_spares $block $spare_group $masters [$inst getLocation]] gate inverter
        set tie [[$gate findITerm A1] getNet]
        set used [list $gate]
        $tie setDoNotTouch 0

        # Invert the reset where it is asserted high
        set released $reset_net
        if {$polarity eq "asserted"} {
            $inverter setDoNotTouch 0
            set released [odb::dbNet_create $block ${prefix}_release]
            reconnect [$inverter findITerm A] $reset_net
            [$inverter findITerm Y] connect $released
            lappend used $inverter
        }

        # Gate the old next state with the reset's release
        $gate setDoNotTouch 0
        set new [odb::dbNet_create $block ${prefix}_d]
        reconnect [$gate findITerm A1] $next_state
        reconnect [$gate findITerm A2] $released
        [$gate findITerm Y] connect $new
        reconnect $d_pin $new

        lassign [$inst getLocation] rx ry
        foreach spare $used {
            lassign [$spare getLocation] sx sy
            puts [format "eco: %s uses spare %s (%s) at (%.2f, %.2f) um, %.1f um from the register" $register \
                [$spare getName] [[$spare getMaster] getName] [expr {$sx / double($dbu)}] \
                [expr {$sy / double($dbu)}] [expr {(abs($sx - $rx) + abs($sy - $ry)) / double($dbu)}]]
        }
        puts "eco: $register D = [$next_state getName] AND [$released getName]\
            ([expr {$polarity eq "asserted" ? "NOT [$reset_net getName]" : "the released reset"}])"
        foreach net [list $next_state $new $reset_net $released $tie] {
            dict set touched [$net getName] 1
        }
    }

    # Drop the wires of every touched net
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: net to route again: $name ([llength [$net getITerms]] pins)"
    }
    set file [open $out/eco_nets.txt w]
    puts $file [join [lsort [dict keys $touched]] "\n"]
    close $file
    write_db $out/eco_connect.odb
    write_def $out/eco_connect.def
    puts "eco: [dict size $touched] nets to route again"
} elseif {$step eq "route"} {
    # Route the touched nets with every other wire held
    # The router moves neighbouring wires, clock trunks too, whatever their type, so in this session every other
    # signal net becomes a special net with its wires as special shapes, which the router only avoids. Only the
    # touched nets' wiring leaves this session.
    read_views
    read_def $out/eco_connect.def
    set block [ord::get_db_block]
    set touched [touched_nets]

    # Turn every other routed signal net into a special net with the same shapes
    proc hold_net {net} {
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        $shapes begin $wire
        set count 0
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
        odb::delete_dbWireShapeItr $shapes
        odb::delete_dbShape $shape
        odb::dbWire_destroy $wire
        $net setSpecial
        return $count
    }
    set held 0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $touched} continue
        incr shapes [hold_net $net]
        incr held
    }
    puts "eco: $held nets held as $shapes special shapes"

    # Route globally and in detail on the lower layers
    set_routing_layers -signal $bottom_layer-$top_layer
    global_route -verbose
    set route_args [list -output_drc $out/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1]

    # Route in detail
    # The router can stop on a pin it finds no access to (DRT-1231) on a net that was not touched. Each net it
    # names then loses its held shapes, joins the routed nets and the route runs again, at most twice.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} break
        if {$attempt > 2 || ![string match *DRT-1231* $message]} {
            error $message
        }
        set released 0
        foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                    set net [[$inst findITerm $pin_name] getNet]
                }
            }
            if {$net eq "" || $net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            odb::dbNet_destroySWires $net
            $net setSpecial 0
            lappend touched [$net getName]
            incr released
        }
        if {!$released} {
            error $message
        }
        puts "eco: detailed route stopped on a pin without access, $released more nets released, attempt [expr {$attempt + 1}]"
        global_route -verbose
    }
    check_antennas -report_file $out/eco_antenna.rpt
    set file [open $out/eco_nets.txt w]
    puts $file [join [lsort -unique $touched] "\n"]
    close $file
    write_def $out/eco_route.def
    puts "eco: [llength [lsort -unique $touched]] nets routed"
} elseif {$step eq "finish"} {
    # Write the database and netlists of the spliced layout
    read_views
    read_def $out/$name.def
    set block [ord::get_db_block]

    # Fill the rows, which must find no gap, because no cell moved
    set before [llength [$block getInsts]]
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    set added [expr {[llength [$block getInsts]] - $before}]
    puts "eco: fill added $added cells"
    if {$added} {
        error "eco: the rows had gaps after the change"
    }
    check_placement -verbose

    # Write the netlist without physical cells and the one with power pins
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
            lappend physical $master
        }
    }
    write_verilog -remove_cells $physical $out/$name.v
    write_verilog -include_pwr_gnd $out/${name}_power.v
    write_db $out/$name.odb
    puts "eco: wrote $out/$name.odb"
} elseif {$step eq "time"} {
    # Time one layout in both modes at SS and FF, and the changed registers' D pins
    # The extraction is that of the post-route stage: the V0 cut at zero and fixed values on the others.
    define_corners ss ff
    foreach {name library} {ss SS ff FF} {
        foreach vt {LVT RVT} {
            foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${library}_nldm_2*.lib*]] {
                read_liberty -corner $name $lib
            }
        }
        read_liberty -corner $name $kit/lib/NLDM/fakeram_256x64.lib
        read_liberty -corner $name $::env(PART_ROUTED)/cpe_part_$name.lib
    }
    read_views
    read_def $::env(TIME_DEF)
    source $kit/setRC.tcl
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/time_$::env(TIME_NAME).spef
    read_spef -corner ss $out/time_$::env(TIME_NAME).spef
    read_spef -corner ff $out/time_$::env(TIME_NAME).spef

    set report [open $out/time_$::env(TIME_NAME).txt w]
    foreach {mode sdc} [list shift $::env(SHIFT_SDC) func $::env(SDC)] {
        if {$mode eq "func"} {
            set_mode func
        }
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        foreach corner {ss ff} {
            set line [format "%s %s %s: setup %.1f ps, hold %.1f ps" $::env(TIME_NAME) $mode $corner \
                [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
            foreach {register reset prefix} $edits {
                set pin [get_pins [plain [[find_register $block $register] getName]]/D]
                append line [format ", %s D setup %.1f ps hold %.1f ps" $register \
                    [get_property $pin slack_max] [get_property $pin slack_min]]
            }
            puts $line
            puts $report $line
            puts [format "%s_%s %s_%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $change $::env(TIME_NAME) $mode $corner \
                [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                [worst_slack -min -corner $corner]]
        }
        foreach {register reset prefix} $edits {
            set pin [get_pins [plain [[find_register $block $register] getName]]/D]
            report_checks -path_delay max -corner ss -to $pin -digits 1 >> $out/time_$::env(TIME_NAME)_paths.rpt
            report_checks -path_delay min -corner ff -to $pin -digits 1 >> $out/time_$::env(TIME_NAME)_paths.rpt
        }
    }
    close $report
} else {
    error "eco: unknown step $step"
}
