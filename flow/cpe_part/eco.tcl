# cpe_part post-route ECO
source [file join [file dirname [info script]] corners.tcl]

# Route on the layers and with the reserve of the routing stage
set eco_bottom_layer M2
set eco_top_layer M6
proc eco_routing_setup {} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M6 0.20
}

# Repair hold under sign-off's bar, and aim 5 ps past it for what the new wires take back
set eco_hold_floor 0
set eco_hold_margin 5

source [file join [file dirname [info script]] .. common eco.tcl]
