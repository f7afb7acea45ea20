# cpe_top register fences

# Add the clock gates that clock some registers
proc with_clock_gates {registers} {
    set found [dict create]
    foreach inst $registers {
        dict set found [$inst getName] $inst
        set clock [[$inst findITerm CLK] getNet]
        foreach iterm [$clock getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                dict set found [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    return [dict values $found]
}

# Cell area in square microns
proc cell_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# Fence a group of cells in one box, given in microns
proc fence {name insts llx lly urx ury} {
    if {![llength $insts]} {
        error "fences: $name has no cells"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
        [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set fill [expr {100.0 * [cell_area $insts] / (($urx - $llx) * ($ury - $lly))}]
    puts "fences: $name holds [llength $insts] cells in [format %.1f [expr {$urx - $llx}]] x [format %.1f [expr {$ury - $lly}]] um, [format %.0f $fill]% full"
}

# Fill fences to about half, so the detailed placer has room
set fence_fill 0.5

# Stand the pass-through stages in blocks on the bus band's upper part, stage 1 in the west third and stage 2 in the east third
# The band's lower part stays open under them, so the strip logic's own wires can pass on M4. Where the grade's
# settings ask for columns (PASS_COLUMNS), the stages stand over the whole band instead: every bit crosses both
# stages, where the cells' pins crowd the tracks, and blocks on the upper part alone overflowed the global route.
# The repeaters between the columns are then kept in the upper part (raise_pass_repeaters in open.tcl).
set stage_one [with_clock_gates [nearest_registers [port_nets sym_in_*] forward]]
set stage_two [with_clock_gates [nearest_registers [port_nets sym_out_*] backward]]
set column_low [expr {[pass_columns] ? $bus_low : $bus_split}]
set column_height [expr {$bus_high - $column_low}]
set pass_fill [expr {[info exists ::env(PASS_FENCE_FILL)] ? $::env(PASS_FENCE_FILL) : $fence_fill}]
foreach name {pass_stage1 pass_stage2} cells [list $stage_one $stage_two] centre [list [expr {$die_width / 5}] [expr {4 * $die_width / 5}]] {
    set width [snap_up [expr {max(3.0, [cell_area $cells] / ($pass_fill * $column_height))}] $site_width]
    set llx [snap_down [expr {$centre - $width / 2}] $site_width]
    fence $name $cells $llx $column_low [expr {$llx + $width}] $bus_high
}

# Put each partition pair's sum registers under the channel between the pair, in the bus band's lower part
# Their wires to the centre then run on that part's free M4, away from the wiring under the partitions.
foreach {west east} {0 1 2 3} {
    set pins {}
    foreach index [list $west $east] {
        set inst [$block findInst [lindex $partitions $index]]
        foreach iterm [$inst getITerms] {
            if {[string match sum_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pins [$iterm getNet]
            }
        }
    }
    set cells [nearest_registers $pins forward]
    set centre [expr {[lindex $part_x $east] - $channel / 2}]
    set width 16.0
    set height [snap_up [expr {[cell_area $cells] / ($fence_fill * $width)}] $row_height]
    set llx [snap_down [expr {$centre - $width / 2}] $site_width]
    set lly [snap_down [expr {($bus_low + $bus_split - $height) / 2}] $row_height]
    fence pair_sums_$west$east $cells $llx $lly [expr {$llx + $width}] [expr {$lly + $height}]
}

# Keep the dispersion update's register slice at the west edge beside its pins
set cells [nearest_registers [port_nets cd_upd_*] backward]
set width 6.0
set height [snap_up [expr {[cell_area $cells] / ($fence_fill * $width)}] $row_height]
set lly [snap_down [expr {($update_low + $update_high - $height) / 2}] $row_height]
fence update_slice $cells [expr {$core_llx + 1.08}] $lly [expr {$core_llx + 1.08 + $width}] [expr {$lly + $height}]
