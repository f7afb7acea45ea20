# cpe_part floorplan
source [file join [file dirname [info script]] open.tcl]

# Read the kit and the netlist
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_libraries
read_verilog $build/synth.v
link_design cpe_part
read_sdc $::env(SDC)
source $kit/setRC.tcl

# Size the outline
# 643 rows of 2330 sites with 1.08 um to the die edge give a 127.98 x 175.77 um die. The derivative's settings
# give its own counts (PART_ROWS, PART_SITES).
set rows [expr {[info exists ::env(PART_ROWS)] ? $::env(PART_ROWS) : 643}]
set sites [expr {[info exists ::env(PART_SITES)] ? $::env(PART_SITES) : 2330}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 1.08
source $kit/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
    error "floorplan: expected 8 fakeram_256x64, found [llength $srams]"
}

# Stack two columns of four against the west and east edges
# The pins sit on the macro's west edge, so the west column is mirrored to face the logic.
set sram_width 16.72
set sram_pitch [expr {ceil((42.0 + 1.35) / $row_height) * $row_height}]
set east_x [expr {$core_llx + floor(($core_urx - $core_llx - $sram_width) / $site_width) * $site_width}]
set sram_plan [expr {[info exists ::env(PART_SRAM_PLAN)] ? $::env(PART_SRAM_PLAN) : "columns"}]
set pair {}
if {$sram_plan eq "columns"} {
    foreach name $srams index {0 1 2 3 4 5 6 7} {
        set row [expr {3 - $index % 4}]
        set y [expr {$core_lly + $row * $sram_pitch}]
        if {$index < 4} {
            place_macro -macro_name $name -location [list $core_llx $y] -orientation MY
        } else {
            place_macro -macro_name $name -location [list $east_x $y] -orientation R0
        }
    }
} elseif {$sram_plan in {north_pair south_pair}} {
    # Stand three banks of each lane in a column against its side edge, and the fourth banks of both lanes
    # back to back at the centre of the north or south edge, each with its pins towards its own lane
    # A core under four macros tall has no room for a column of four, and a turned macro's M4 pins miss the
    # tracks. The names sort lane by lane, bank 0 first.
    foreach name $srams index {0 1 2 3 4 5 6 7} {
        set lane [expr {$index / 4}]
        set bank [expr {$index % 4}]
        if {$bank < 3} {
            set y [expr {$sram_plan eq "north_pair" ? $core_lly + (2 - $bank) * $sram_pitch
                : $core_ury - 42.0 - (2 - $bank) * $sram_pitch}]
            set y [expr {$core_lly + round(($y - $core_lly) / $row_height) * $row_height}]
            if {$lane == 0} {
                place_macro -macro_name $name -location [list $core_llx $y] -orientation MY
            } else {
                place_macro -macro_name $name -location [list $east_x $y] -orientation R0
            }
            continue
        }
        set centre [expr {$core_llx + round(($core_urx - $core_llx) / 2 / $site_width) * $site_width}]
        set y [expr {$sram_plan eq "north_pair" ? $core_lly + floor(($core_ury - $core_lly - 42.0) / $row_height) * $row_height
            : $core_lly}]
        if {$lane == 0} {
            place_macro -macro_name $name -location [list [expr {$centre - $sram_width}] $y] -orientation R0
        } else {
            place_macro -macro_name $name -location [list $centre $y] -orientation MY
        }
        set pair [list [expr {$centre - $sram_width}] [expr {$centre + $sram_width}]]
    }
} else {
    error "floorplan: PART_SRAM_PLAN is columns, north_pair or south_pair, not $sram_plan"
}

# Cut rows round the macros and add taps
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Spread a list of pins over a stretch of one edge on M5 tracks
proc place_edge_pins {pins edge from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set y [expr {$edge eq "top" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
    set tracks [expr {int(($to - $from) / 0.048)}]
    set step [expr {$tracks / [llength $pins]}]
    if {$step < 2} {
        error "floorplan: [llength $pins] pins do not fit on $edge between $from and $to um"
    }
    set first [expr {int(ceil(($from - 0.012) / 0.048)) + ($tracks - $step * ([llength $pins] - 1)) / 2}]
    set index 0
    foreach pin $pins {
        set x [expr {0.012 + ($first + $index * $step) * 0.048}]
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# List the bits of a port, lowest first
proc port_bits {name {from 0} {count -1}} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set full [$bterm getName]
        if {$full eq $name} {
            return [list $full]
        }
        set open [string first "\[" $full]
        if {$open > 0 && [string range $full 0 [expr {$open - 1}]] eq $name} {
            lappend bits [list [string trim [string range $full $open end] {[]}] $full]
        }
    }
    set bits [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
    if {$count < 0} {
        return [lrange $bits $from end]
    }
    return [lrange $bits $from [expr {$from + $count - 1}]]
}

set lanes [expr {[llength [port_bits pe_data]] / 32}]
set logic_west [expr {$core_llx + $sram_width + $halo}]
set logic_east [expr {$east_x - $halo}]

# Place lane pins together on the north edge, lane 0 to the west
set north {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
        lappend north pe_valid pe_sob corr_valid corr_first
    }
    lappend north {*}[port_bits pe_data [expr {32 * $lane}] 32] {*}[port_bits corr_data [expr {16 * $lane}] 16]
}
if {$sram_plan eq "north_pair"} {
    set split [expr {32 * $lanes / 2 + 16 * $lanes / 2}]
    place_edge_pins [lrange $north 0 [expr {$split - 1}]] top $logic_west [expr {[lindex $pair 0] - $halo}]
    place_edge_pins [lrange $north $split end] top [expr {[lindex $pair 1] + $halo}] $logic_east
} else {
    place_edge_pins $north top $logic_west $logic_east
}

# Place sums, coefficients and control on the south edge, X to the west and Y to the east
set south {}
foreach name {sum_x0 sum_x1 sum_x2 coef_phi_x coef_b_x coef_c_x} {
    lappend south {*}[port_bits $name]
}
lappend south {*}[port_bits scan_in 0 4] {*}[port_bits scan_out 0 4]
lappend south sum_valid frame_err hist_full coef_valid coef_offset_en coef_hist_hold {*}[port_bits part_id]
lappend south rst_n clk scan_en
lappend south {*}[port_bits scan_in 4 4] {*}[port_bits scan_out 4 4]
foreach name {coef_phi_y coef_b_y coef_c_y sum_y0 sum_y1 sum_y2} {
    lappend south {*}[port_bits $name]
}
if {$sram_plan eq "south_pair"} {
    set split [lsearch -exact $south rst_n]
    place_edge_pins [lrange $south 0 [expr {$split - 1}]] bottom $logic_west [expr {[lindex $pair 0] - $halo}]
    place_edge_pins [lrange $south $split end] bottom [expr {[lindex $pair 1] + $halo}] $logic_east
} else {
    place_edge_pins $south bottom $logic_west $logic_east
}

# Refuse a port that no list names
set placed [concat $north $south]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "floorplan: port [$bterm getName] has no place on an edge"
    }
}

# Swap in scan flops before placement sees their size
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops

report_design_area
save_stage 2_floorplan
