# Parasitics of a routed level

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the libraries and wire values of the routing session
# Extraction cut the wires into other pieces without them, so it reads the same set as the router's timing does.
foreach vt {LVT RVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(PART_LIB)] && $::env(PART_LIB) ne ""} {
    read_liberty $::env(PART_LIB)
}
read_db $build/8_finish.odb
source $kit/setRC.tcl

# Extract the routed wires
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
write_spef $build/8_finish.spef
