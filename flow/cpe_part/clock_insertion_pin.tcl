# cpe_part clock insertion from its pin

# Replace the clock port's stand-in driver by the slew that the top delivers at the pin
# The driver's own delay would count into the insertion (18 ps at SS), while the top's timing of the routed view
# already carries its own buffers and wire up to the pin.
set build $::env(BUILD_DIR)
set source [open $::env(SDC)]
set copy [open $build/clock_insertion_pin.sdc w]
foreach line [split [read $source] \n] {
    set text [string trim $line]
    if {![string match {set_driving_cell*} $text] || ![string match {*\[get_ports clk\]} $text]} {
        puts $copy $line
    }
}
puts $copy "set_input_transition $::env(CLOCK_SLEW) \[get_ports clk\]"
close $source
close $copy
set ::env(SDC) $build/clock_insertion_pin.sdc

source [file join [file dirname [info script]] .. common clock_insertion.tcl]
