# cpe_part timing view against the routed netlist
set kit $::env(KIT_DIR)
set corner $::env(CORNER)
set side $::env(SIDE)
set netlist $::env(NETLIST)

# Read the corner's libraries as the view's own session did
foreach vt {LVT RVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# Link the routed netlist with its wires, or the view inside a shell of the same ports
if {$side eq "netlist"} {
    read_verilog $netlist
    link_design cpe_part
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL)
    set file [open $netlist]
    set declarations {}
    set names {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations " $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $file
    set shell [file join $::env(WORK_DIR) cpe_part_shell.v]
    set file [open $shell w]
    puts $file "module cpe_part_shell ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file " cpe_part u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $shell
    link_design cpe_part_shell
}

# Time every port against the clock edge at clk, with no driver and the 4 fF load
# Both sides take the partition's derates, as the top's constraints put theirs on the view too.
set period [expr {[info exists ::env(CPE_CLK_PERIOD_PS)] ? $::env(CPE_CLK_PERIOD_PS) : 952}]
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]
set inputs [get_ports -filter "direction == input" {pe_* coef_* rst_n part_id* scan_in*}]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$side eq "netlist"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# Worst slack of the paths from or to some ports
proc worst {side direction ports} {
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Report each group's figures
# An input's setup figure is the period less its slack and its hold figure the negative hold slack, both
# against the clock edge at the port. An output's figures are its latest and earliest clock-to-output.
set groups {
    pe in {pe_*}
    coef in {coef_*}
    reset in {rst_n}
    scan in {scan_in*}
    corr out {corr_*}
    sum out {sum_* frame_err hist_full}
    scan out {scan_out*}
}
set out [open $::env(REPORT) w]
puts $out "side: $side"
puts $out "corner: [string tolower $corner]"
foreach {group direction patterns} $groups {
    set ports [get_ports -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $patterns]
    set setup [worst max $direction $ports]
    set hold [worst min $direction $ports]
    if {$setup eq "" || $hold eq ""} {
        puts $out "$group $direction none none [llength $ports]"
        continue
    }
    if {$direction eq "in"} {
        set late [expr {$period - $setup}]
        set early [expr {-$hold}]
    } else {
        set late [expr {$period - $setup}]
        set early $hold
    }
    puts $out [format "%s %s %.1f %.1f %d" $group $direction $late $early [llength $ports]]
}
puts $out "end"
close $out
puts "compare: wrote $::env(REPORT)"
