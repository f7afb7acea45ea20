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

# Delay each partition's clock pin to the top's registers, where the grade's settings give the partition's insertion
# The builder delays the top's registers by the insertion that the partition's view carries, which the
# partition's clock gates moved by 13 ps while its registers stayed within 0.2 ps. Placement's estimate also
# put the partitions' pins 20 ps later than routing did, so the match is made here on the routed, extracted top:
# one LVT buffer at a partition's pin for each 16 ps, while its registers are more than 8 ps ahead of the top's.
# The buffer stands at the pin's driver and drives the whole wire, so it is a strong one: a BUFx4f there added
# 29.6 ps and put the partitions 12.9 ps behind the top.
set eco_level_work [info exists ::env(PART_INSERTION)]
if {$eco_level_work} {
    source [file join [file dirname [info script]] .. common sram_clock.tcl]
    set eco_part_insertion [partition_insertion $::env(PART_INSERTION)]
}
proc eco_level_repair {mode} {
    if {$mode ne "func" || !$::eco_level_work} {
        return
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set core [register_clock_mean]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cpe_part"} continue
        set name [$inst getName]
        set inside [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $::eco_part_insertion}]
        set buffers [expr {max(0, int(floor(($core - $inside - 8.0) / 16.0)) + 1)}]
        if {$core - $inside <= 8.0} {
            set buffers 0
        }
        puts [format "eco: %s registers at %.1f ps, top registers at %.1f ps, %d match buffers" $name $inside \
            $core $buffers]
        for {set index 0} {$index < $buffers} {incr index} {
            set pin [$inst findITerm clk]
            set net [$pin getNet]
            set buffer [odb::dbInst_create $block $master ${name}_clock_match_$index]
            set matched [odb::dbNet_create $block ${name}_clock_matched_$index]
            $matched setSigType CLOCK
            $pin disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $matched
            $pin connect $matched
            $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
            $buffer setPlacementStatus PLACED
            set_dont_touch [get_cells ${name}_clock_match_$index]
        }
    }
}

source [file join [file dirname [info script]] .. common eco.tcl]
