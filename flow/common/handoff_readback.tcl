# Read-back of one level's hand-off views
set kit $::env(KIT_DIR)
set views $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# Read the kit's technology and cells, then the abstracts
# A LEF macro named like the linked top would stand in for its netlist, so the top's session reads only the
# partition's abstract and the partition's session reads both.
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
set abstracts [expr {$level eq "cpe_top" ? {cpe_part} : {cpe_part cpe_top}}]
foreach name $abstracts {
    read_lef $views/$name.lef
}

# Read SS, TT and FF, each with the timing views of the same corner
# Each cell library is read once a corner, the earliest release where the kit has two, as sign-off reads them.
set corners {ss tt ff}
define_corners {*}$corners
set models [expr {$level eq "cpe_top" ? {cpe_part} : {cpe_part cpe_top}}]
foreach corner $corners {
    set library [string toupper $corner]
    foreach vt {LVT RVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${library}_nldm_2*.lib*]]
            read_liberty -corner $corner [lindex $found 0]
        }
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
    foreach name $models {
        read_liberty -corner $corner $views/${name}_$corner.lib
    }
}

# Link the netlist and read its wires at each corner
read_verilog $views/$level.v
link_design $level
foreach corner $corners {
    read_spef -corner $corner $views/${level}_$corner.spef
}
read_sdc $views/$level.$mode.sdc

set out [open $::env(REPORT) w]
puts $out "readback: $level, mode $mode"

# Report the abstracts
foreach name $abstracts {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        puts $out "lef $name: no macro"
        continue
    }
    set signal 0
    set supply 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supply
        } else {
            incr signal
        }
    }
    set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $out [format "lef %s: %.2f x %.2f um, %d signal pins, %d supply pins, obstructions on %s" $name \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $signal $supply \
        [join $layers {, }]]
}

# Report the timing views
foreach corner $corners {
    foreach name $models {
        set cells [get_lib_cells -quiet ${name}_$corner/$name]
        if {![llength $cells]} {
            puts $out "lib ${name}_$corner: no cell $name"
            continue
        }
        puts $out "lib ${name}_$corner: cell $name, [llength [get_lib_pins -quiet ${name}_$corner/$name/*]] pins"
    }
}

# Report the netlist
set instances [get_cells *]
set blocks [get_cells -quiet -filter "ref_name == cpe_part" *]
set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
puts $out "netlist $level: [llength $instances] instances, [llength $blocks] cpe_part, [llength $srams] fakeram_256x64,\
    [llength [get_ports *]] ports"

# Check the annotation
# Full adders leave some outputs with neither load nor wire, so only drivers with loads count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach row [split $text \n] {
    if {![regexp {^\s+(\S+)$} $row -> name] || ![llength [set pin [get_pins -quiet $name]]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
    }
}
puts $out "spef $level: $loaded unannotated drivers with loads"

# Report the constraints as read
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained [expr {[string match -nocase *unconstrained* $text] ? "unread" : 0}]
set untimed {}
if {[regexp {(\d+) unconstrained endpoints?[^\n]*(.*)} $text -> unconstrained listed]} {
    set untimed [lmap row [split [string trim $listed] \n] {string trim $row}]
}
puts $out "sdc $level.$mode: clocks [join $clocks {, }], $unconstrained unconstrained endpoints"
if {[llength $untimed]} {
    puts $out "untimed $level.$mode: [join [lrange $untimed 0 4] {, }]"
}

# Report setup and hold at each corner
foreach corner $corners {
    puts $out [format "slack %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
foreach {corner side} {ss max ff min} {
    with_output_to_variable text [list report_checks -path_delay $side -corner $corner -digits 1]
    puts $out "\npath $corner $side"
    puts $out [string trim $text]
}
puts $out "end"
close $out
puts "readback: wrote $::env(REPORT)"
