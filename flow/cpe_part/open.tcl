# Stage set-up for cpe_part

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read one corner, SS unless CORNER names another, LVT and RVT only
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc read_libraries {} {
    foreach vt {LVT RVT} {
        foreach lib [lsort [glob $::kit/lib/NLDM/asap7sc7p5t_*_${vt}_${::corner}_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
    read_liberty $::kit/lib/NLDM/fakeram_256x64.lib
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
