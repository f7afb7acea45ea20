# cpe_top finishing
source [file join [file dirname [info script]] open.tcl]
open_stage 7_eco

# Fill the rows with fillers of both threshold voltages
# Decap cells carry M1 that can break spacing to routed wires, so the rows get plain fillers only.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Write the netlist with power pins and the netlist without physical cells
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $build/8_finish.v
write_verilog -include_pwr_gnd $build/8_finish_power.v

report_design_area
save_stage 8_finish
