# cpe_part timing view
source [file join [file dirname [info script]] open.tcl]
open_stage 5_vt

# Drop the outside drivers
# The view would else count the clock port's driver into every arc, and the top adds its own.
set_drive 0 [all_inputs]

# Write the view of this session's one corner
# A session with several corners loaded would give every view the slow clock-to-output.
set view [string tolower $corner]
estimate_parasitics -placement
write_timing_model -library_name cpe_part_$view -cell_name cpe_part $build/cpe_part_$view.lib
puts "view $build/cpe_part_$view.lib written"
