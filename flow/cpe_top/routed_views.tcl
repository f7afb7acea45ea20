# cpe_top routed timing view
set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set view [string tolower $corner]
set_thread_count $::env(THREADS)

# Read this session's one corner, with the partition's routed view of the same corner
foreach vt {LVT RVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PART_ROUTED)/cpe_part_$view.lib
read_db $build/8_finish.odb
source $kit/setRC.tcl

# Read the constraints without the outside drivers
# write_timing_model would count the clock port's driver into every arc, and the chip adds its own.
set work $::env(WORK_DIR)
file mkdir $work
set source [open $::env(SDC)]
set copy [open $work/cpe_top_func_$view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $work/cpe_top_func_$view.sdc
set_propagated_clock [all_clocks]

# Time the extracted layout at this session's one corner
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
puts [format "views %s: setup %.1f ps, hold %.1f ps" $view [worst_slack -max] [worst_slack -min]]

# Write the view
# A session with several corners loaded would give every view the slow clock-to-output.
write_timing_model -library_name cpe_top_$view -cell_name cpe_top $::env(VIEW)
puts "view $::env(VIEW) written"
