# Read-back of one level's netlist with supply pins
set kit $::env(KIT_DIR)
set views $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set_thread_count $::env(THREADS)

# Read the kit's technology and cells, the partition's abstract and the SS libraries
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_lef $views/cpe_part.lef
foreach vt {LVT RVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $views/cpe_part_ss.lib

# Link the netlist
read_verilog $views/${level}_power.v
link_design $level
set block [ord::get_db_block]

# Count the supply pins that each supply net reaches, and the masters of those left open
set out [open $::env(REPORT) w]
set report "power $level: [llength [$block getInsts]] instances"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    append report ", $name on $pins pins"
}
set open [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            dict incr open [[$inst getMaster] getName]
        }
    }
}
puts $out $report
puts $out "open supply pins: [expr {[dict size $open] ? [join [lmap {master count} $open {string cat $master " " $count}] {, }] : "none"}]"
puts $out "end"
close $out
puts "power: wrote $::env(REPORT)"
