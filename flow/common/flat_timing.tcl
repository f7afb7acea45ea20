# Flat timing of cpe_top with its partitions

set kit $::env(KIT_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Read both threshold voltages of the corner and the SRAM
# The SRAM has a typical view only, so every corner reads it and the constraints derate it twice as much as the cells.
foreach vt {LVT RVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# Link the top over the partition's own netlist
read_verilog $::env(PART_DIR)/8_finish.v
read_verilog $::env(TOP_DIR)/8_finish.v
link_design cpe_top
set parts [lsort [lmap cell [get_cells -filter "ref_name == cpe_part" *] {get_full_name $cell}]]

# Read the top's wires and those of each partition instance
read_spef $::env(TOP_DIR)/8_finish.spef
foreach part $parts {
    read_spef -path $part $::env(PART_DIR)/8_finish.spef
}

# Read the mode's constraints against the built trees
# Uncertainty and the OCV derates come with the constraints.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Open the report
set out [open $::env(REPORT) w]
puts $out "flat timing of cpe_top"
puts $out "corner: [string tolower $corner]"
puts $out "mode: $::env(MODE)"
puts $out "constraints: $::env(SDC)"
puts $out "top: $::env(TOP_DIR)/8_finish.v, $::env(TOP_DIR)/8_finish.spef"
puts $out "partition: $::env(PART_DIR)/8_finish.v, $::env(PART_DIR)/8_finish.spef"
puts $out "instances: [join $parts { }]"

proc section {name} {
    puts $::out "\n\[$name\]"
}

proc slack_text {value} {
    if {$value eq ""} {
        return none
    }
    format %.1f $value
}

# Level of an instance or pin name
proc level_of {name} {
    foreach part $::parts {
        if {[string match $part/* $name]} {
            return $part
        }
    }
    return top
}

# Map each register instance to its clock pin and sort the pins by level
set clock_pin [dict create]
set is_clock_pin [dict create]
set level_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    dict set clock_pin [string range $name 0 [string last / $name]-1] $name
    dict set is_clock_pin $name 1
    dict lappend level_clocks [level_of $name] $pin
}
set level_data [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    dict lappend level_data [level_of [get_full_name $pin]] $pin
}

# Find the top's clock gates and SRAMs, which are no sinks of its tree
set gates [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    set gate [string match ICG* [get_property $cell ref_name]]
    if {[level_of $name] eq "top" && ([get_property $cell is_macro] || $gate)} {
        dict set gates $name 1
    }
}

# Clock arrival at a register clock pin, midway between early and late, as {clock time}
set arrivals [dict create]
proc arrival {pin} {
    if {![dict exists $::arrivals $pin]} {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set found {}
        if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
            set found [list $clock [expr {($early + $late) / 2.0}]]
        }
        dict set ::arrivals $pin $found
    }
    dict get $::arrivals $pin
}

# Least, mean and greatest of some times
proc spread {values} {
    if {![llength $values]} {
        return [list none none none]
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [format %.1f [lindex $sorted 0]] [format %.1f $mean] [format %.1f [lindex $sorted end]]
}

# Worst path of one side between two sets of pins, or through one
proc worst_path {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# Check the annotation
# Full adders leave some sum and carry outputs with neither load nor wire, so only drivers with loads count.
section parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial ""
foreach row [split $text \n] {
    if {[regexp {Found (\d+) partially unannotated drivers} $row -> count]} {
        set partial $count
    } elseif {[regexp {^\s+(\S+)$} $row -> name]} {
        lappend unannotated $name
    }
}
set loaded {}
foreach name $unannotated {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
puts $out "unannotated drivers: [llength $unannotated]"
puts $out "unannotated drivers with loads: [llength $loaded]"
puts $out "partially annotated drivers: $partial"
foreach name [lrange $loaded 0 19] {
    puts $out "  $name"
}

# Report the worst slack and total negative slack
section slack
puts $out "setup worst: [slack_text [worst_slack -max]]"
puts $out "setup total: [slack_text [total_negative_slack -max]]"
puts $out "hold worst: [slack_text [worst_slack -min]]"
puts $out "hold total: [slack_text [total_negative_slack -min]]"
foreach {side label} {max setup min hold} {
    set worst [worst_path $side]
    if {[llength $worst]} {
        puts $out "$label path: [lindex $worst 1] -> [lindex $worst 2]"
    }
}

# Report each clock's mean register arrival, over all levels and over the top's own registers
# The constraints count port budgets from the former here, while the top alone, with the partition as a macro,
# counts them from the latter.
set own [dict create]
dict for {instance pin} $clock_pin {
    if {[level_of $instance] eq "top" && ![dict exists $gates $instance]} {
        set found [arrival $pin]
        if {[llength $found]} {
            dict lappend own [lindex $found 0] [lindex $found 1]
        }
    }
}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    puts $out "$clock mean arrival: [format %.1f [mean_clock_arrival $clock]]"
    if {[dict exists $own $clock]} {
        puts $out "$clock mean arrival at top registers: [lindex [spread [dict get $own $clock]] 1]"
    }
}

# Check the constraints for gaps
# The slack above has brought the timing up to date, so only the checks' own warnings are caught here.
section checks
with_output_to_variable text {check_setup}
foreach row [split [string trim $text] \n] {
    if {$row ne ""} {
        puts $out $row
    }
}
puts $out "end of checks"

# Report each level's own register-to-register slack
section levels
puts $out [format "%-8s %10s %10s" level setup hold]
foreach level [concat $parts top] {
    set from [dict get $level_clocks $level]
    set to [dict get $level_data $level]
    set setup [lindex [worst_path max -from $from -to $to] 0]
    set hold [lindex [worst_path min -from $from -to $to] 0]
    puts $out [format "%-8s %10s %10s" $level [slack_text $setup] [slack_text $hold]]
}

# Report the worst paths through each group of partition pins
# The partial sums leave for the top's pair registers and the coefficients come back from its broadcast register.
section crossings
set groups {
    sum out {sum_* frame_err hist_full}
    coef in {coef_*}
    reset in {rst_n}
    pe in {pe_*}
    corr out {corr_*}
    scan both {scan_in* scan_out*}
}
puts $out [format "%-8s %-6s %-4s %10s %10s  %s" instance group dir setup hold "worst setup path"]
foreach part $parts {
    foreach {group direction patterns} $groups {
        set pins [get_pins [lmap pattern $patterns {string cat $part/ $pattern}]]
        set setup [worst_path max -through $pins]
        set hold [worst_path min -through $pins]
        set route none
        if {[llength $setup]} {
            set route "[lindex $setup 1] -> [lindex $setup 2]"
        }
        puts $out [format "%-8s %-6s %-4s %10s %10s  %s" $part $group $direction \
            [slack_text [lindex $setup 0]] [slack_text [lindex $hold 0]] $route]
    }
}

# Register clock pins that launch into some pins
proc launching {pins} {
    set found {}
    foreach pin [get_fanin -to $pins -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $::is_clock_pin $name]} {
            lappend found $name
        }
    }
    lsort -unique $found
}

# Register clock pins that capture from some pins
proc capturing {pins} {
    set found {}
    foreach pin [get_fanout -from $pins -endpoints_only] {
        set name [get_full_name $pin]
        set instance [string range $name 0 [string last / $name]-1]
        if {[dict exists $::clock_pin $instance]} {
            lappend found [dict get $::clock_pin $instance]
        }
    }
    lsort -unique $found
}

# Register clock pins at the far end of the worst path to or from each port
# The fanout walk stops at the partitions' boundary, so the timer's paths find the registers instead.
proc behind_ports {args} {
    set side [expr {[lindex $args 0] eq "-from" ? "endpoint" : "startpoint"}]
    set found {}
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path $side]]
        set instance [string range $name 0 [string last / $name]-1]
        if {[dict exists $::clock_pin $instance]} {
            lappend found [dict get $::clock_pin $instance]
        }
    }
    lsort -unique $found
}

# Report the clock arrival at the registers behind the top's ports
# The offset is the group's mean against the clock's mean arrival, from which the port budgets count.
section ports
puts $out [format "%-12s %-4s %-8s %6s %8s %8s %8s %8s" group dir clock count min mean max offset]
set port_groups {
    pe in {pe_*}
    corr out {corr_*}
    sym_in in {sym_in_*}
    sym_out out {sym_out_*}
    cd_upd in {cd_upd_*}
    cd_upd out {cd_upd_*}
    s_axi in {s_axi_*}
    s_axi out {s_axi_*}
    rst_n in {rst_n}
    scan_in in {scan_in*}
    scan_out out {scan_out*}
}
foreach {group direction patterns} $port_groups {
    set ports [get_ports -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $patterns]
    set registers [expr {$direction eq "in" ? [behind_ports -from $ports] : [behind_ports -to $ports]}]
    set by_clock [dict create]
    foreach pin $registers {
        set found [arrival $pin]
        if {[llength $found]} {
            dict lappend by_clock [lindex $found 0] [lindex $found 1]
        }
    }
    if {![dict size $by_clock]} {
        puts $out [format "%-12s %-4s %-8s %6d %8s %8s %8s %8s" $group $direction none 0 none none none none]
    }
    foreach clock [lsort [dict keys $by_clock]] {
        set values [dict get $by_clock $clock]
        lassign [spread $values] low mean high
        set offset [format %.1f [expr {$mean - [mean_clock_arrival $clock]}]]
        puts $out [format "%-12s %-4s %-8s %6d %8s %8s %8s %8s" $group $direction $clock [llength $values] \
            $low $mean $high $offset]
    }
}

# Report the clock arrival at both ends of each crossing and the skew of each pair
# Skew is the capturing register's arrival less the launching one's, so a negative skew costs setup and a
# positive one costs hold.
section pairs
puts $out [format "%-8s %-5s %8s %8s %17s %17s %6s %8s %8s %8s" instance group launches captures \
    launch_min/max capture_min/max pairs skew_min mean max]
set extremes {}
foreach part $parts {
    foreach {group patterns} {sum {sum_*} coef {coef_*}} {
        set launches [dict create]
        set captures [dict create]
        set skews [dict create]
        foreach pin [get_pins [lmap pattern $patterns {string cat $part/ $pattern}]] {
            set to [capturing $pin]
            foreach launch [launching $pin] {
                dict set launches $launch [lindex [arrival $launch] 1]
                foreach capture $to {
                    if {[lindex [arrival $capture] 0] ne [lindex [arrival $launch] 0]} {
                        continue
                    }
                    dict set captures $capture [lindex [arrival $capture] 1]
                    dict set skews [list $launch $capture] \
                        [expr {[dict get $captures $capture] - [dict get $launches $launch]}]
                }
            }
        }
        lassign [spread [dict values $launches]] launch_low - launch_high
        lassign [spread [dict values $captures]] capture_low - capture_high
        lassign [spread [dict values $skews]] skew_low skew_mean skew_high
        puts $out [format "%-8s %-5s %8d %8d %17s %17s %6d %8s %8s %8s" $part $group \
            [dict size $launches] [dict size $captures] $launch_low/$launch_high $capture_low/$capture_high \
            [dict size $skews] $skew_low $skew_mean $skew_high]
        if {[dict size $skews]} {
            set ranked [lsort -real -stride 2 -index 1 $skews]
            foreach {label at} {lowest 0 highest end-1} {
                lassign [lindex $ranked $at] launch capture
                set skew [format %.1f [dict get $skews [list $launch $capture]]]
                lappend extremes "skew $part $group $label $skew: $launch -> $capture"
            }
        }
    }
}
puts $out ""
foreach row $extremes {
    puts $out $row
}

# Report the trees
section clocks
with_output_to_variable text {report_clock_latency}
puts $out [string trim $text]
with_output_to_variable text {report_clock_skew -setup}
puts $out [string trim $text]
with_output_to_variable text {report_clock_skew -hold}
puts $out [string trim $text]

# Print the worst crossing paths in full
section paths
set partition_pins [dict create \
    sum [get_pins [lmap part $parts {string cat $part/sum_*}]] \
    coef [get_pins [lmap part $parts {string cat $part/coef_*}]]]
dict for {group pins} $partition_pins {
    foreach side {max min} {
        puts $out "path: $group $side"
        with_output_to_variable text [list report_checks -through $pins -path_delay $side \
            -format full_clock_expanded -digits 1]
        puts $out [string trim $text]
        puts $out ""
    }
}

section end
close $out
puts "flat timing: wrote $::env(REPORT)"
