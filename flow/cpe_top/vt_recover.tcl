# cpe_top threshold-voltage recovery
source [file join [file dirname [info script]] open.tcl]
open_stage 4_place

# Swap slack-rich LVT cells to RVT
source [file join [file dirname [info script]] .. common vt_recover.tcl]

save_stage 5_vt
