# cpe_top pins

# Ports whose names match a pattern, lowest bit first
proc port_names {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list [regsub {\[\d+\]$} $name {}] $bit $name]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

# True of an M6 track that the power grid's via stacks from M5 to M8 cross
# Where a grade's settings ask for it (PIN_MESH_KEEPOUT, in um each side of a strap's centre), pins keep off
# those tracks: each stack lands a 0.44 um tall pad on M6 at every M5 stripe, so a bit on such a track must leave it
# every 5.4 um. The straps follow the grid's M8 pattern.
proc under_mesh_vias {y} {
    if {![info exists ::env(PIN_MESH_KEEPOUT)]} {
        return 0
    }
    set width [expr {[info exists ::env(TOP_MESH_WIDTH)] ? $::env(TOP_MESH_WIDTH) : 1.6}]
    set spacing [expr {[info exists ::env(TOP_MESH_SPACING)] ? $::env(TOP_MESH_SPACING) : 2.72}]
    set pitch 8.64
    foreach centre [list [expr {2.0 + $width / 2}] [expr {2.0 + 1.5 * $width + $spacing}]] {
        set offset [expr {fmod($y - $::core_lly - $centre, $pitch)}]
        if {$offset < 0} {
            set offset [expr {$offset + $pitch}]
        }
        if {min($offset, $pitch - $offset) <= $::env(PIN_MESH_KEEPOUT)} {
            return 1
        }
    }
    return 0
}

# Horizontal pin places between two heights, bottom first, at the M4 and M6 steps given (an M4 step of 0 for M6 alone)
proc edge_slots {count low high {m4_step 0.096} {m6_step 0.128}} {
    set m4 {}
    if {$m4_step > 0} {
        for {set y [expr {0.012 + ceil(($low - 0.012) / $m4_step) * $m4_step}]} {$y <= $high} {set y [expr {$y + $m4_step}]} {
            lappend m4 [list M4 $y]
        }
    }
    set m6 {}
    for {set y [expr {0.016 + ceil(($low - 0.016) / $m6_step) * $m6_step}]} {$y <= $high} {set y [expr {$y + $m6_step}]} {
        if {![under_mesh_vias $y]} {
            lappend m6 [list M6 $y]
        }
    }
    set room [expr {[llength $m4] + [llength $m6]}]
    if {$count > $room} {
        error "pins: $count pins do not fit between $low and $high um ($room places)"
    }
    set on_m4 [expr {round($count * [llength $m4] / double($room))}]
    set slots {}
    foreach layer [list $m4 $m6] wanted [list $on_m4 [expr {$count - $on_m4}]] {
        for {set index 0} {$index < $wanted} {incr index} {
            lappend slots [lindex $layer [expr {int($index * [llength $layer] / double($wanted))}]]
        }
    }
    return [lsort -real -index 1 $slots]
}

# Put each pe_ and corr_ pin straight above the partition pin that it feeds
set north 0
foreach name [concat [port_names pe_*] [port_names corr_*]] {
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "cpe_part"} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "pins: $name reaches no partition pin"
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
    incr north
}
puts "pins: $north on the north edge above their partitions"

# Run the pass-through in a band of the strip, bit for bit at the same height on both edges
# The SRAMs block M2 and M4 up to their top edge, so the band's lower part takes bits on 70% of its M6
# tracks alone, and its upper part the rest on M4 and M6, with M2 free there. The top 18 um of the strip stay free for the wiring between the partitions' south pins and
# the pair and broadcast registers.
set bus_low [expr {$core_lly + 19.0}]
set bus_split [expr {$sram_top + 2.5}]
set bus_high [expr {$strip_top - 16.0}]
set inputs [port_names sym_in_*]
set outputs [port_names sym_out_*]
set lower_room [expr {int(($bus_split - $bus_low) / 0.064)}]
set upper_room [expr {int(($bus_high - $bus_split) / 0.048) + int(($bus_high - $bus_split) / 0.064)}]
set lower_count [expr {round(0.7 * $lower_room)}]
set lower [edge_slots $lower_count $bus_low $bus_split 0 0.064]
set upper [edge_slots [expr {[llength $inputs] - $lower_count}] [expr {$bus_split + 0.064}] $bus_high 0.048 0.064]
foreach input $inputs output $outputs slot [concat $lower $upper] {
    lassign $slot layer y
    place_pin -pin_name $input -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $output -layer $layer -location [list $die_width $y] -force_to_die_boundary
}
puts "pins: [llength $inputs] pass-through bits between [format %.2f $bus_low] and [format %.2f $bus_high] um"

# Put the dispersion update high on the west edge above the bus, beside its register slice
set update [port_names cd_upd_*]
set update_low [expr {$bus_high + 2.0}]
set update_high [expr {$strip_top - 1.0}]
foreach name $update slot [edge_slots [llength $update] $update_low $update_high] {
    lassign $slot layer y
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
}

# Bring the clocks and the core reset in at the south centre
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name axi_clk -layer M5 -location [list [expr {$centre - 1.152}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 1.152}] 0] -force_to_die_boundary

# Keep the AXI4-Lite port and the top's own chains west of the centre
set axi_low [expr {$centre - 74.0}]
set axi_high [expr {$centre - 8.0}]
set top_chains [lrange [port_names scan_in*] 32 end]
lappend top_chains {*}[lrange [port_names scan_out*] 32 end] scan_en
set_io_pin_constraint -pin_names [concat [port_names s_axi_*] $top_chains] -region bottom:$axi_low-$axi_high

# Put each partition's chains under it, clear of the SRAMs and the AXI4-Lite stretch
set blocked [list [list $axi_low [expr {$centre + 8.0}]]]
foreach x [list $sram_west $sram_east] {
    lappend blocked [list [expr {$x - 4.0}] [expr {$x + $sram_width + 4.0}]]
}
foreach x $part_x index {0 1 2 3} {
    set pieces [list [list [expr {$x + 8.0}] [expr {$x + $part_width - 8.0}]]]
    foreach cut $blocked {
        lassign $cut cut_low cut_high
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$cut_high <= $low || $cut_low >= $high} {
                lappend kept $piece
                continue
            }
            if {$cut_low > $low} {
                lappend kept [list $low $cut_low]
            }
            if {$cut_high < $high} {
                lappend kept [list $cut_high $high]
            }
        }
        set pieces $kept
    }
    set widest 0
    foreach piece $pieces {
        if {[lindex $piece 1] - [lindex $piece 0] > $widest} {
            lassign $piece low high
            set widest [expr {$high - $low}]
        }
    }
    set chains [concat [lrange [port_names scan_in*] [expr {8 * $index}] [expr {8 * $index + 7}]] \
        [lrange [port_names scan_out*] [expr {8 * $index}] [expr {8 * $index + 7}]]]
    set_io_pin_constraint -pin_names $chains -region bottom:[format %.3f $low]-[format %.3f $high]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Refuse a port left without a place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
