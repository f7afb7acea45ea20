# cpe_part clock-to-output grid for the hand-off view
source [file join [file dirname [info script]] open.tcl]
read_libraries
read_db $build/8_finish.odb
source $kit/setRC.tcl

# Read the constraints without the outside drivers and input delays
# Only the registers then launch paths to the outputs, as in the view's own arcs.
set view [string tolower $corner]
set source [open $::env(SDC)]
set copy [open $::env(WORK_DIR)/tables_func_$view.sdc w]
foreach line [split [read $source] \n] {
    regexp {^\s*(\S*)} $line -> command
    if {$command ni {set_driving_cell set_input_delay}} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $::env(WORK_DIR)/tables_func_$view.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules

# Drop the derates, which the view's arcs leave to the reader
unset_timing_derate

# Read the axes: clock slews, then each output with its total loads
set file [open $::env(AXES)]
set slews {}
set loads [dict create]
while {[gets $file line] >= 0} {
    set fields [split [string trim $line] \t]
    if {[lindex $fields 0] eq "slews"} {
        set slews [lrange $fields 1 end]
    } elseif {[lindex $fields 0] eq "port"} {
        dict set loads [lindex $fields 1] [lrange $fields 2 end]
    }
}
close $file
if {![llength $slews] || ![dict size $loads]} {
    error "tables: $::env(AXES) holds no axes"
}
set points [tcl::mathfunc::max {*}[lmap {name axis} $loads {llength $axis}]]
puts "tables $view: [dict size $loads] outputs, [llength $slews] slews, up to $points loads"

# Time every output at each clock slew and load point
# A point's load is what the output adds to its own pin, the axis' first value.
set clock [get_ports clk]
set out [open $::env(GRID) w]
puts $out "port\tslew\tload\trise_late\trise_early\tfall_late\tfall_early"
foreach slew $slews {
    set_input_transition $slew $clock
    for {set index 0} {$index < $points} {incr index} {
        set timed {}
        dict for {name axis} $loads {
            if {$index < [llength $axis]} {
                set_load [expr {[lindex $axis $index] - [lindex $axis 0]}] [get_ports $name]
                lappend timed $name
            }
        }
        foreach name $timed {
            set port [get_ports $name]
            set row [list $name $slew [lindex [dict get $loads $name] $index]]
            foreach edge {rise fall} {
                set late ""
                set early ""
                foreach path [find_timing_paths -${edge}_to $port -path_delay max] {
                    set arrival [get_property $path arrival]
                    if {$late eq "" || $arrival > $late} {
                        set late $arrival
                    }
                }
                foreach path [find_timing_paths -${edge}_to $port -path_delay min] {
                    set arrival [get_property $path arrival]
                    if {$early eq "" || $arrival < $early} {
                        set early $arrival
                    }
                }
                if {$late eq "" || $early eq ""} {
                    error "tables: no path to $name $edge at slew $slew"
                }
                lappend row [format %.4f $late] [format %.4f $early]
            }
            puts $out [join $row \t]
        }
    }
}
close $out
puts "tables $view: wrote $::env(GRID)"
