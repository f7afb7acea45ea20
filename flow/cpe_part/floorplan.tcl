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
# 643 rows of 2330 sites with 1.08 um to the die edge give a 127.98 x 175.77 um die.
initialize_floorplan -site asap7sc7p5t -rows 643 -sites 2330 -core_space 1.08
source $kit/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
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
foreach name $srams index {0 1 2 3 4 5 6 7} {
    set row [expr {3 - $index % 4}]
    set y [expr {$core_lly + $row * $sram_pitch}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $core_llx $y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0
    }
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
place_edge_pins $north top $logic_west $logic_east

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
place_edge_pins $south bottom $logic_west $logic_east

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
