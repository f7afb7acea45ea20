# cpe_part history bank paths
source [file join [file dirname [info script]] open.tcl]
open_stage [expr {[info exists ::env(HISTORY_STAGE)] ? $::env(HISTORY_STAGE) : "5_vt"}]
estimate_parasitics -placement

# Report the worst setup paths into and out of each history bank at SS
set banks [lsort -dictionary [lmap inst [get_cells -hierarchical *u_macro] {get_full_name $inst}]]
foreach bank $banks {
    set into [get_pins $bank/* -filter "direction == input"]
    set out [get_pins $bank/* -filter "direction == output"]
    set into_slack [format %.1f [get_property [lindex [find_timing_paths -to $into -path_delay max] 0] slack]]
    set out_slack [format %.1f [get_property [lindex [find_timing_paths -through $out -path_delay max] 0] slack]]
    puts "history: $bank into $into_slack ps, out of $out_slack ps"
}
report_checks -through [get_pins -hierarchical *u_macro/rd_out*] -path_delay max -group_path_count 1 -digits 1 \
    > $build/history_paths.rpt
