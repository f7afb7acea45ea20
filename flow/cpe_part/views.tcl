# cpe_part timing view
source [file join [file dirname [info script]] open.tcl]
open_stage 5_vt

# Drop the outside drivers
# The view would else count the clock port's driver into every arc, and the top adds its own.
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name cpe_part_ss -cell_name cpe_part $build/cpe_part_ss.lib
puts "view $build/cpe_part_ss.lib written"
