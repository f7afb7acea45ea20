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
