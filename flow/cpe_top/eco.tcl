# cpe_top post-route ECO
source [file join [file dirname [info script]] corners.tcl]

# Route on the layers and with the reserve of the routing stage
set eco_bottom_layer M2
set eco_top_layer M7
proc eco_routing_setup {} {
    set_routing_layers -signal M2-M7 -clock M4-M6
    set_routing_reserve
}

# Repair hold under 5 ps, and aim 5 ps past the bar for what the new wires take back
# Flat timing counts the port budgets from the mean clock arrival over the partitions' registers too, which
# came 7 ps ahead of the top's own at FF and 21 ps at SS. Port paths that met hold here by 1.5 ps failed there
# by 5.3 ps at FF, and met it by 7.8 ps with this floor.
set eco_hold_floor 5
set eco_hold_margin 5

source [file join [file dirname [info script]] .. common eco.tcl]
