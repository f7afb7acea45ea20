# cpe_part routed timing view
source [file join [file dirname [info script]] open.tcl]
read_libraries
read_db $build/8_finish.odb
source $kit/setRC.tcl

# Read the constraints without the outside drivers
# write_timing_model would count the clock port's driver into every arc, and the top adds its own.
file mkdir $build/routed
set view [string tolower $corner]
set source [open $::env(SDC)]
set copy [open $build/routed/func_$view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $build/routed/func_$view.sdc
set_propagated_clock [all_clocks]

# Time the extracted layout at this session's one corner
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
puts [format "views %s: setup %.1f ps, hold %.1f ps" $view [worst_slack -max] [worst_slack -min]]

# Write the view
# A session with several corners loaded would give every view the slow clock-to-output.
write_timing_model -library_name cpe_part_$view -cell_name cpe_part $build/routed/cpe_part_$view.lib
puts "view $build/routed/cpe_part_$view.lib written"
