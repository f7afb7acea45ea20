# Hand-off constraints of a routed level
set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read every corner, each with its own libraries
# The port budgets then count from the register nearest the mean arrival at all three corners.
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
    set library [string toupper $corner]
    foreach vt {LVT RVT} {
        foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${library}_nldm_2*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
    if {[info exists ::env(PART_ROUTED)] && $::env(PART_ROUTED) ne ""} {
        read_liberty -corner $corner $::env(PART_ROUTED)/cpe_part_$corner.lib
    }
}
read_db $build/8_finish.odb
source $kit/setRC.tcl

# Read the extracted wires, the one set of rules standing for every corner
foreach corner $corners {
    read_spef -corner $corner $build/8_finish.spef
}

# Resolve the constraints against the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Keep case values of 1 off the clock gates' pins
# The kit's clock gate has its rising clock-to-output arc only as the default arc, and OpenSTA drops that arc once
# an input holds the gate's condition at 1, so every register behind the gate loses its clock. The port's value
# moves onto its other loads, and the port gets the mode's half-period budget so that the gates' pins are timed.
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::find_pin $name]] ni {0 1}} {
        continue
    }

    # Find the loads past the buffers and inverters
    set loads {}
    set nets [list [get_nets $name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend loads $pin
            }
        }
    }

    # Split off the pins held at 1 on cells that take a clock and pass it on
    set gates {}
    set values {}
    foreach pin $loads {
        set value [sta::pin_sim_logic_value $pin]
        set cell [get_cells -of_objects $pin]
        set master [get_full_name [get_lib_cells -of_objects $cell]]
        set clocked [lmap input [get_pins -of_objects $cell -filter "direction == input"] {
            get_property [get_lib_pins $master/[get_property $input lib_pin_name]] is_clock
        }]
        set passed [lmap output [get_pins -of_objects $cell -filter "direction == output"] {
            get_property $output clocks
        }]
        if {$value == 1 && 1 in $clocked && [llength [join $passed]]} {
            lappend gates $pin
            set clock [lindex [join $passed] 0]
        } else {
            dict lappend values $value $pin
        }
    }
    if {![llength $gates]} {
        continue
    }

    # Move the value and time the port
    unset_case_analysis $port
    dict for {value pins} $values {
        set_case_analysis $value $pins
    }
    set budget [expr {[get_property $clock period] / 2.0}]
    set reference [at_mean_arrival [get_full_name $clock]]
    set_input_delay {*}$reference -max $budget $port
    set_input_delay {*}$reference -min 0 $port
    puts "sdc: $name held on [llength $loads] loads but [llength $gates] clock gate pins,\
        [format %g $budget] ps input delay on [get_full_name $clock]"
}
write_sdc -digits 3 $::env(OUT)

# Drop the library names from the drivers
# With several corners loaded the writer names the slow corner's library, which a session of another corner lacks.
set file [open $::env(OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
puts "sdc: wrote $::env(OUT)"

# Report each clock's mean register arrival and its reference register
set figures [open $::env(FIGURES) w]
puts $figures [format "%-8s %-6s %10s %10s  %s" clock corner mean reference "reference pin"]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set reference [lindex [at_mean_arrival $clock] end]
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        set arrival none
        if {[llength $reference] && $reference ne $clock} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $reference]
            if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                set arrival [format %.1f [expr {($early + $late) / 2.0}]]
            }
        }
        puts $figures [format "%-8s %-6s %10.1f %10s  %s" $clock $corner $mean $arrival [get_full_name $reference]]
    }
}
close $figures
