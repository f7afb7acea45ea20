# cpe_top floorplan
source [file join [file dirname [info script]] open.tcl]

# Read the kit, the partition abstract and the netlist
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_lef $::env(PART_LEF)
read_libraries
read_verilog $build/synth.v
link_design cpe_top
read_sdc $::env(SDC)
source $kit/setRC.tcl

# Size the outline
# 992 rows of 9960 sites with 1.08 um to the die edge give a 540 x 270 um die. The derivative's settings give
# its own counts (TOP_ROWS, TOP_SITES).
set rows [expr {[info exists ::env(TOP_ROWS)] ? $::env(TOP_ROWS) : 992}]
set sites [expr {[info exists ::env(TOP_SITES)] ? $::env(TOP_SITES) : 9960}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 1.08
source $kit/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set row_height 0.27
set site_width 0.054

# Round down to a grid, allowing for float error
proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# Find the partitions and the SRAMs by their masters
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "cpe_part"} {
        lappend partitions [$inst getName]
    } elseif {$master eq "fakeram_256x64"} {
        lappend srams [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
set srams [lsort -dictionary $srams]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
    error "floorplan: expected 4 partitions and 2 SRAMs, found [llength $partitions] and [llength $srams]"
}

# Place the partitions in a row along the north edge, u_part0 to the west
# Origins sit on a 0.576 um grid in x and 0.192 um in y, so the partitions' M3 to M7 tracks line up with the top's.
set master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]
set part_pitch [snap_up [expr {$part_width + 6.0}] 0.576]
set channel [expr {$part_pitch - $part_width}]
set span [expr {3 * $part_pitch + $part_width}]
set part_x0 [snap_down [expr {($die_width - $span) / 2}] 0.576]
set part_y [snap_down [expr {$die_height - 4.0 - $part_height}] 0.192]
if {$part_x0 < 4.0 || $die_width - $part_x0 - $span < 4.0 || $channel > 12.0} {
    error "floorplan: partitions do not fit with 4 um to the edges and channels of at most 12 um"
}
set part_x {}
foreach name $partitions index {0 1 2 3} {
    set x [expr {$part_x0 + $index * $part_pitch}]
    lappend part_x $x
    place_macro -macro_name $name -location [list $x $part_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}
puts "floorplan: partitions [format %.3f $part_width] x [format %.3f $part_height] um at y [format %.3f $part_y], channels [format %.3f $channel] um"

# Keep rows in the top strip and in the north margin, none beside the partitions
# The channels and edge margins stay plain. The north rows take only the port buffers of pe_ and corr_,
# and 2.16 um under the partitions is left for their south pins.
set strip_top [snap_down [expr {$part_y - 2.16}] $row_height]
set north_rows [expr {$part_y + $part_height + 1.08}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > round($strip_top * $dbu) && [$box yMin] < round($north_rows * $dbu)} {
        odb::dbRow_destroy $row
    }
}
set strip_height [expr {$strip_top - $core_lly}]
puts "floorplan: top strip [format %.2f $strip_height] um tall"

# Place the SRAMs in the south corners, pins facing the strip
# Unturned, their M4 pins lie on M4 tracks, which the router needs: turned R270 it reached none of them. They
# block M1 to M4 up to their top edge, so nothing should have to cross them: in the corners only the bus
# passes over them, on M6. Nearer the centre, wires from the west end of the strip overflowed M6 over them.
set sram_width 16.72
set sram_west [snap_up [expr {$core_llx + 2.16}] 0.054]
set sram_east [snap_down [expr {$core_urx - 2.16 - $sram_width}] 0.054]
# Their pins sit 0.060 um above a multiple of 0.048 um from the origin, so an origin on the 0.048 um grid puts
# them on M4 tracks. At the core's edge (1.08 um) the router found no access point for any of them.
set sram_y [snap_up $core_lly 0.048]
foreach name $srams x [list $sram_west $sram_east] orientation {MY R0} {
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
set sram_top [expr {[[[$block findInst [lindex $srams 0]] getBBox] yMax] / double($dbu)}]

# Cut rows round the SRAMs and add taps
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Place the pins
source [file join [file dirname [info script]] pins.tcl]

# Swap in scan flops before the areas are counted
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops

# Fence registers that the floorplan places
source [file join [file dirname [info script]] fences.tcl]

# Thin the logic out of the bus band's upper part and out of the wiring under the partitions
# The bus fills the M4 and M6 tracks of the band's upper part, so cells there would crowd its M2 and bend its
# wires. The top of the strip carries the wiring to the partitions' south pins. A low density still leaves
# room for repeaters. The band's lower part, where the bus has M6 alone, takes logic at full density.
proc thin_out {low high density} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pieces {}
    set west $::core_llx
    foreach region [lsort -real -index 0 [lmap region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }]] {
        lassign $region west_edge east_edge bottom top
        if {$top <= $low || $bottom >= $high} {
            continue
        }
        lappend pieces [list $west $west_edge]
        set west $east_edge
    }
    lappend pieces [list $west $::core_urx]
    foreach piece $pieces {
        lassign $piece west_edge east_edge
        create_blockage -region [list $west_edge $low $east_edge $high] -max_density $density
    }
    puts "floorplan: [format %.2f $low] to [format %.2f $high] um held to $density% density in [llength $pieces] pieces"
}
thin_out $bus_split $bus_high 5
thin_out [expr {$bus_high + 1.0}] $strip_top 40

report_design_area
save_stage 2_floorplan
