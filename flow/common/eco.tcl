# Post-route ECO

# Read the step and the hold bar
# The level's script sets eco_bottom_layer, eco_top_layer, eco_hold_floor, eco_hold_margin and
# eco_routing_setup. Step before times the routed database, repair repairs it, and after times the result.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET_PS)] && $::env(ECO_HOLD_TARGET_PS) ne "" ?
    max($eco_hold_floor, double($::env(ECO_HOLD_TARGET_PS))) : double($eco_hold_floor)}]
if {$hold_target > 0} {
    puts "eco: hold under [format %.1f $hold_target] ps counts as a miss"
}

# Time both modes at SS and FF, one SPEF for both, as sign-off does
# Sign-off zeroes the V0 cut and gives the others fixed values, reads the first model of the rules, and reads
# the SPEF before the SDC. The port budgets count from the mean register arrival, which the SDC finds on the
# parasitics already read, so the SPEF must come first. The cut values go back before the database is written.
set stage [expr {$step eq "after" ? "7_eco" : "7_route"}]
open_corners $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set saved_cuts {}
foreach {layer ohms} {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    lappend saved_cuts $cut [$cut getResistance]
    $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/$stage.spef
foreach {cut ohms} $saved_cuts {
    $cut setResistance $ohms
}
read_spef -corner ss $build/$stage.spef
read_spef -corner ff $build/$stage.spef

# Report one mode and count its misses of the sign-off bars
proc eco_figures {mode} {
    set misses 0
    foreach corner {ss ff} {
        set setup [worst_slack -max -corner $corner]
        set setup_tns [total_negative_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set hold_tns [total_negative_slack -min -corner $corner]
        puts [format "eco %s %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" \
            $::step $mode $corner $setup $setup_tns $hold $hold_tns]
        if {$setup < 0 || $hold < $::hold_target} {
            incr misses
        }
        if {$::step eq "repair"} continue
        report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
            > $::build/7_eco_${::step}_${mode}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
            > $::build/7_eco_${::step}_${mode}_hold_$corner.rpt
    }
    eco_lift_cases
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    if {$::step ne "repair"} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/7_eco_${::step}_${mode}_drv.rpt
    }
    eco_restore_cases
    puts "eco $::step $mode: $slew slew, $capacitance capacitance, $fanout fanout violators"
    return [expr {$misses + $slew + $capacitance + $fanout}]
}

# Read a mode's constraints against the built tree, noting the ports it holds by case analysis
proc eco_mode {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set file [open $sdc]
    set ::eco_cases [regexp -all -inline {set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} [read $file]]
    close $file
}

# Lift and restore the case analysis on ports around the slew, load and fanout limits
# The timer takes a net held by case analysis for ideal and checks no limit on it, where sign-off does:
# the top's scan_en tree passed here and missed the slew limit at sign-off by 9 ps.
proc eco_lift_cases {} {
    foreach {match value ports} $::eco_cases {
        unset_case_analysis [get_ports $ports]
    }
}

proc eco_restore_cases {} {
    foreach {match value ports} $::eco_cases {
        set_case_analysis $value [get_ports $ports]
    }
}

# Lock every placed cell and note cells and nets as they stand
# Only new and resized cells then move in legalisation, and a net whose pins changed or moved is known.
proc eco_lock {} {
    if {[info exists ::eco_locked]} return
    set ::eco_locked {}
    set ::eco_cells [dict create]
    foreach inst [$::block getInsts] {
        dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked $inst
        }
    }
    set ::eco_nets [eco_net_pins]
    eco_routing_setup
    global_route -start_incremental
}

# Pins of each signal net, with the place of each pin's cell
proc eco_net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

# Repair misses in the mode whose constraints are read
proc eco_repair {mode} {
    eco_lock
    if {[llength [info commands eco_level_repair]]} {
        eco_level_repair $mode
    }
    eco_lift_cases
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    if {$slew + $capacitance + $fanout} {
        puts "eco: repair_design in $mode"
        repair_design
    }
    eco_restore_cases
    if {[worst_slack -max] < 0} {
        puts "eco: repair_timing -setup in $mode"
        repair_timing -setup
    }
    if {[worst_slack -min] < $::hold_target} {
        set margin [expr {max($::eco_hold_margin, $::hold_target)}]
        puts "eco: repair_timing -hold in $mode, [format %.1f $margin] ps margin"
        repair_timing -hold -hold_margin $margin
    }
}

# Time the shift mode first, and repair it while its constraints are read
# One session holds the constraints of one mode after the other, never both, and can't go back.
eco_mode $::env(SHIFT_SDC)
set shift_misses [eco_figures shift]
if {$step eq "repair" && $shift_misses} {
    eco_repair shift
}

# Time the functional mode
set_mode func
eco_mode $::env(SDC)
set func_misses [eco_figures func]
if {$step ne "repair"} {
    puts "eco: timed $stage"
    return
}

# Copy the routed database where nothing misses
if {!$shift_misses && !$func_misses && !([info exists eco_level_work] && $eco_level_work)} {
    puts "eco: nothing to repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps\
        over both corners in func, and shift meets its bars"
    # Date the copies now, or make takes them for older than this script and the routed database
    foreach {from to} {7_route.odb 7_eco.odb 7_route.def 7_eco.def 7_route_drc.rpt 7_eco_drc.rpt} {
        file copy -force $build/$from $build/$to
        file mtime $build/$to [clock seconds]
    }
    puts "stage 7_eco saved"
    return
}

# Size and buffer with every other cell locked
eco_repair func
puts [format "eco: repaired, estimated setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Legalise the new and resized cells, then unlock the rest
foreach inst $eco_locked {
    if {[[$inst getMaster] getName] ne [lindex [dict get $eco_cells [$inst getName]] 0]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose
foreach inst $eco_locked {
    $inst setPlacementStatus PLACED
}

# Count the cells that changed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $eco_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set removed [expr {[dict size $eco_cells] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"

# Drop the wires of each net whose pins changed or moved
set rerouted 0
dict for {name members} [eco_net_pins] {
    if {[dict exists $eco_nets $name] && [dict get $eco_nets $name] eq $members} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

# Route the changed nets globally
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas
check_antennas

# Route in detail
# The router can stop on a pin it finds no access to (DRT-1231) on a net that was not touched. The wires of
# each net it names are dropped too, and the route runs again, at most twice.
set route_args [list -output_drc $build/7_eco_drc.rpt -bottom_routing_layer $eco_bottom_layer \
    -top_routing_layer $eco_top_layer -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} break
    if {$attempt > 2 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set dropped 0
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                set net [[$inst findITerm $pin_name] getNet]
            }
        }
        if {$net ne "" && $net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    if {!$dropped} {
        error $message
    }
    puts "eco: detailed route stopped on a pin without access, $dropped more nets dropped, attempt [expr {$attempt + 1}]"
    global_route -start_incremental
    global_route -end_incremental
}
check_antennas -report_file $build/7_eco_antenna.rpt

# Join the supply pins of the new cells
# Fillers are placed in 8_finish, which reads this database.
global_connect
save_stage 7_eco
