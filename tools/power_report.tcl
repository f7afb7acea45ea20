# Power of one stage at TT

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set stage $::env(STAGE)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set reports [expr {[info exists ::env(POWER_DIR)] && $::env(POWER_DIR) ne "" ? $::env(POWER_DIR) : $build}]
set part_netlist [expr {[info exists ::env(PART_NETLIST)] ? $::env(PART_NETLIST) : ""}]
set flat [expr {$part_netlist ne ""}]
set_thread_count $::env(THREADS)
file mkdir $reports
set report $reports/${stage}_power.rpt
set instances_report $reports/${stage}_power_instances.rpt
file delete -force $report $instances_report

# Stop the report with a message that a check can find
proc fail {message} {
    puts "power: FAIL $message"
    error "power: $message"
}

if {![regexp {^([0-9]+)_} $stage -> stage_number]} {
    fail "stage $stage has no number"
}

# Read the typical corner, LVT and RVT only, and the SRAM
# The stage scripts read the same libraries at SS.
foreach vt {LVT RVT} {
    set libraries [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]]
    if {![llength $libraries]} {
        fail "no TT library of $vt in $kit/lib/NLDM"
    }
    foreach library $libraries {
        read_liberty $library
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# Open the stage
# Over the partition's netlist the top's logic sees the partition outputs move as the test moves them, where the
# partition's own view leaves them to move at random.
if {$flat} {
    foreach file [list $part_netlist $::env(PART_SPEF) $build/$stage.v $build/$stage.spef] {
        if {![file exists $file]} {
            fail "$file is missing"
        }
    }
    read_verilog $part_netlist
    read_verilog $build/$stage.v
    link_design $level
    puts "power: $level $stage linked over $part_netlist"
} else {
    if {[info exists ::env(PART_LIB)] && $::env(PART_LIB) ne ""} {
        read_liberty $::env(PART_LIB)
    }
    read_db $build/$stage.odb
    puts "power: $level $stage opened"
}
set part_cells [get_cells -quiet -filter "ref_name == cpe_part" *]
set parts [lmap cell $part_cells {get_full_name $cell}]

# Read the constraints, with the clocks propagated once the tree stands
if {$stage_number >= 6} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    read_sdc $::env(SDC)
    set clocks ideal
}

# Read the stage's extraction, or estimate the wires
# The netlists of a flat session come without LEF, so they take their wires from extraction alone.
if {$flat} {
    read_spef $build/$stage.spef
    foreach part $parts {
        read_spef -path $part $::env(PART_SPEF)
    }
    set parasitics "$build/$stage.spef, $::env(PART_SPEF) in [join $parts {, }]"
} elseif {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set parasitics $build/$stage.spef
} elseif {$stage_number >= 7} {
    source $kit/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "power: clocks $clocks, parasitics $parasitics"

# Collect the signals that the test names in its scope
# Each bit of a vector counts as a port name, so that buses compare bit by bit with the design's ports.
proc vcd_names {file scope} {
    set channel [open $file r]
    set header ""
    while {[gets $channel line] >= 0} {
        append header $line " "
        if {[string match {*$enddefinitions*} $line]} {
            break
        }
    }
    close $channel
    set path {}
    set found 0
    set names [dict create]
    set words [regexp -all -inline {\S+} $header]
    for {set index 0} {$index < [llength $words]} {incr index} {
        switch -- [lindex $words $index] {
            {$scope} {
                lappend path [lindex $words [expr {$index + 2}]]
                if {[join $path /] eq $scope} {
                    set found 1
                }
            }
            {$upscope} {
                set path [lrange $path 0 end-1]
            }
            {$var} {
                if {[join $path /] ne $scope} {
                    continue
                }
                set width [lindex $words [expr {$index + 2}]]
                set name [lindex $words [expr {$index + 4}]]
                set range [lindex $words [expr {$index + 5}]]
                if {[regexp {^\[([0-9]+):([0-9]+)\]$} $range -> msb lsb]} {
                    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                        dict set names "$name\[$bit\]" 1
                    }
                } elseif {$width == 1} {
                    dict set names $name 1
                }
            }
        }
    }
    if {!$found} {
        fail "$file has no scope $scope"
    }
    return $names
}

# Check that the test gives every input port of the design
set names [vcd_names $vcd $scope]
set inputs [all_inputs]
set missing {}
foreach port $inputs {
    if {![dict exists $names [get_full_name $port]]} {
        lappend missing [get_full_name $port]
    }
}
set given [expr {[llength $inputs] - [llength $missing]}]
puts "power: the test's scope $scope gives $given of [llength $inputs] input ports"
if {$given == 0} {
    fail "the test's scope $scope names none of the design's ports"
}
if {[llength $missing]} {
    fail "the test's scope $scope lacks [llength $missing] input ports, first [join [lrange $missing 0 4] {, }]"
}

# Give the outputs of macros the activity that the test shows for them
# The profile moves the outputs of a cell without a function at random, at the rate set on each pin. The values are
# all read before any is set, because each set has the next read propagate the activities anew.
read_vcd -scope $scope $vcd
set time_unit [sta::unit_scale time]
set macros [concat [get_cells -quiet -filter "is_macro == 1" *] [get_cells -quiet -filter "is_memory == 1 && is_macro == 0" *]]
set macro_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]
set activities [lmap pin $macro_outputs {get_property $pin activity}]
set taken 0
foreach pin $macro_outputs activity $activities {
    lassign $activity density duty origin
    if {$origin eq "vcd"} {
        set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
        incr taken
    }
}
puts "power: $taken of [llength $macro_outputs] macro outputs move as in the test, the others at random"

# Write the report's head
set channel [open $report w]
puts $channel "power of $level $stage at TT"
puts $channel "test: $vcd, scope $scope, $given input ports"
puts $channel "constraints: $::env(SDC), clocks $clocks"
puts $channel "parasitics: $parasitics"
puts $channel "macro outputs from the test: $taken of [llength $macro_outputs]"
puts $channel ""
close $channel

# Simulate the netlist on the test's ports
puts "power: simulating the workload"
report_power_profile -input_vcd $vcd -scope $scope >> $report

# Check that most nets moved in the simulation
# A net that moves in under one cycle in 1000 counts as still, as does one that never moves.
set channel [open $report r]
set profile [read $channel]
close $channel
if {![regexp {Toggle coverage: [0-9]+ of ([0-9]+) nets moved[^;]*; ([0-9]+) in under 1 cycle in 1000} $profile -> nets still]} {
    fail "the profile in $report gives no toggle coverage"
}
set moving [expr {$nets - $still}]
puts "power: $moving of $nets nets move in the test"
if {$moving * 2 < $nets} {
    fail "only $moving of $nets nets move in the test"
}

# Report the groups of the whole design
report_power -digits 6 >> $report
set channel [open $report r]
set text [read $channel]
close $channel
set number {([-0-9.e+]+)}
set design [dict create]
foreach {row key} {Sequential sequential Combinational combinational Clock clock Macro macro Total total} {
    if {![regexp -line "^$row\\s+$number\\s+$number\\s+$number\\s+$number" $text -> - - - value]} {
        fail "report_power gave no $row line in $report"
    }
    dict set design $key $value
}

# List the power of every cell but fillers and taps, the level's own first
# Cells of the partitions, or the partitions' views, follow as the rest, so that both add up to the design.
set own [get_cells -filter "ref_name != cpe_part && ref_name !~ FILLER* && ref_name !~ TAPCELL*" *]
set channel [open $instances_report w]
puts $channel "own"
close $channel
report_power -instances $own -digits 9 >> $instances_report
set channel [open $instances_report a]
puts $channel "rest"
close $channel
if {[llength $parts]} {
    report_power -instances $part_cells -digits 9 >> $instances_report
}

# Group the level's own cells as report_power does
# A cell is clock when an output lies on a clock's network, else sequential, combinational or macro.
set group [dict create]
foreach cell $own {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind macro
    } else {
        set kind [expr {[get_property $cell is_sequential] ? "sequential" : "combinational"}]
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $pin clocks]]} {
                set kind clock
                break
            }
        }
    }
    dict set group [string map {\\ {}} [get_full_name $cell]] $kind
}

# Add up the cells of each group
set sums [dict create]
foreach key {internal switching leakage total clock sequential combinational macro rest} {
    dict set sums $key 0.0
}
set section ""
set listed 0
set channel [open $instances_report r]
while {[gets $channel line] >= 0} {
    if {$line in {own rest}} {
        set section $line
        continue
    }
    if {![regexp "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+(\\S+)\\s*$" $line -> internal switching leakage total name]} {
        continue
    }
    if {$section eq "rest"} {
        dict set sums rest [expr {[dict get $sums rest] + $total}]
        continue
    }
    set name [string map {\\ {}} $name]
    if {![dict exists $group $name]} {
        fail "$instances_report lists $name, which is not a cell of the level"
    }
    foreach key {internal switching leakage total} {
        dict set sums $key [expr {[dict get $sums $key] + [set $key]}]
    }
    set kind [dict get $group $name]
    dict set sums $kind [expr {[dict get $sums $kind] + $total}]
    incr listed
}
close $channel

# Check that every own cell was listed and that the cells add up to the design's groups
# Over the partition's netlist the rest spans all groups, so only the total is compared there.
if {$listed != [llength $own]} {
    fail "$instances_report lists $listed of the [llength $own] cells of $level"
}
set compared {total clock sequential combinational macro}
if {$flat} {
    set compared {total}
}
foreach key $compared {
    set listed_sum [dict get $sums $key]
    if {$key in {total macro}} {
        set listed_sum [expr {$listed_sum + [dict get $sums rest]}]
    }
    if {abs($listed_sum - [dict get $design $key]) > 0.001 * [dict get $design total]} {
        fail "the cells of $instances_report give $key [format %.6e $listed_sum] W, report_power [dict get $design $key] W"
    }
}

# Write the figures
set figure [format "power %s %s: total %.3f mW, internal %.3f mW, switching %.3f mW, leakage %.3f mW, clock %.3f mW, sequential %.3f mW, combinational %.3f mW, macro %.3f mW" \
    $level $stage {*}[lmap key {total internal switching leakage clock sequential combinational macro} {
        expr {1e3 * [dict get $sums $key]}
    }]]
set channel [open $report a]
puts $channel ""
puts $channel "cells of $level: [llength $own], listed in $instances_report"
if {[llength $parts]} {
    puts $channel [format "partitions left out: %s, %.3f mW" [join $parts {, }] [expr {1e3 * [dict get $sums rest]}]]
}
puts $channel $figure
puts $channel "end"
close $channel
puts $figure
puts "power: wrote $report"
