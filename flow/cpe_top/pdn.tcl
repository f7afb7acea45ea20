# cpe_top power grid
source [file join [file dirname [info script]] open.tcl]
open_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the strip's rails and M5 straps, M7 straps everywhere, and the M8/M9 mesh
# Only vertical straps stand below M8, so the M4 and M6 tracks of the bus corridor stay free. The M5 straps
# therefore reach the mesh through via stacks up to M8, which leave small landing pads on M6 and M7. Six rows
# of cuts keep those pads under M6's maximum width of 0.64 um: spanning the M8 strap, they broke it.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
# A grade's settings may widen the M8/M9 mesh (TOP_MESH_WIDTH, TOP_MESH_SPACING, in um at the same pitch).
set mesh_width [expr {[info exists ::env(TOP_MESH_WIDTH)] ? $::env(TOP_MESH_WIDTH) : 1.6}]
set mesh_spacing [expr {[info exists ::env(TOP_MESH_SPACING)] ? $::env(TOP_MESH_SPACING) : 2.72}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch 8.64 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch 8.64 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows [expr {[info exists ::env(TOP_MESH_VIA_ROWS)] ? $::env(TOP_MESH_VIA_ROWS) : 6}]
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Pick up the partitions' M6 straps with the M7 straps
# The default V6 arrays stand closer than the deck's cut spacing, hence the wider cut pitch.
# Stop the strip's rails and M5 straps 1 um short of the partitions, so the router reaches their edge pins on M5
# Straps that ended on the edge shut in every pin that shared their track.
define_pdn_grid -name partitions -macro -cells cpe_part -halo 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the SRAMs' M4 rails to the M5 straps above them
define_pdn_grid -name srams -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Check the grid, which the bumps feed rather than pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Find the partition seams, where facing SRAM columns put the most power
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cpe_part"} {
        set box [$inst getBBox]
        lappend partitions [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set partitions [lsort -real -index 0 $partitions]
set columns {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend columns [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
set shares [expr {[info exists ::env(TOP_BUMP_SHARES)] ? $::env(TOP_BUMP_SHARES) : {0.25 0.5 0.75}}]
foreach part $partitions {
    lassign $part west east
    foreach share $shares {
        lappend columns [expr {$west + $share * ($east - $west)}]
    }
}

# Set bump sites in columns over the seams and at the quarters of each partition, about 32 um apart
# Bumps alternate VDD and VSS every 17.28 um, so each rail has a bump every 34.56 um along a column. With
# columns only over the seams and the partition centres, 64 um apart, the top's drop on VSS was 2.9%.
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set pad 16.0
set step 17.28
set sources {VDD {} VSS {}}
set bumps 0
set column 0
foreach x [lsort -real $columns] {
    set y [expr {$pad / 2 + 2.0 + ($column % 2) * $step / 2}]
    set index 0
    while {$y + $pad / 2 < $die_height - 2.0} {
        set net [expr {($index + $column) % 2 ? "VSS" : "VDD"}]

        # Feed the bump at every M9 strap of its net under the pad, every 2 um along the strap
        set feeds 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                    continue
                }
                set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
                if {abs($centre - $x) > $pad / 2} {
                    continue
                }
                set bottom [expr {[$wire yMin] / double($dbu)}]
                set top [expr {[$wire yMax] / double($dbu)}]
                for {set dy [expr {-$pad / 2}]} {$dy <= $pad / 2} {set dy [expr {$dy + 2.0}]} {
                    if {$y + $dy < $bottom || $y + $dy > $top} {
                        continue
                    }
                    dict lappend sources $net [list M9 [format %.3f $centre] [format %.3f [expr {$y + $dy}]]]
                    incr feeds
                }
            }
        }
        if {!$feeds} {
            error "pdn: the $net bump at [format %.2f $x] [format %.2f $y] has no M9 strap under it"
        }
        set y [expr {$y + $step}]
        incr index
        incr bumps
    }
    incr column
}

# Write the feed points for sign-off
set file [open $build/power_sources.toml w]
puts $file "# Bump feed points of cpe_top, written by flow/cpe_top/pdn.tcl"
puts $file "\[power\]"
foreach net {VDD VSS} {
    set points [lmap point [dict get $sources $net] {format {["%s", %s, %s]} {*}$point}]
    puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file
puts "pdn: $bumps bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points in $build/power_sources.toml"

save_stage 3_pdn
