# cpe_part clock tree
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common sram_clock.tcl]
open_corners 5_vt
read_sdc $::env(SDC)

# Price the workload's power where the grade's settings name a hook for it
if {[info exists ::env(POWER_HOOK)] && $::env(POWER_HOOK) ne ""} {
    source $::env(POWER_HOOK)
}
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers.
# They are hung on the register tree once it stands.
# A macro behind a clock gate of its own (the 1100 MHz grade) is found through that gate: its registers are on the
# gate's clock, and the gate comes off the clock instead of the macro.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate [sram_clock_gate $pin]
    if {$gate ne ""} {
        set net [[$gate findITerm CLK] getNet]
    }
    set peers {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend peers [$iterm getInst]
        }
    }
    lappend sram_clocks [list $pin $peers $gate]
    if {$gate eq ""} {
        $pin disconnect
    } else {
        [$gate findITerm CLK] disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off"

# Price clock wires as M5
# Clock nets route on M4 to M6, and M5 has about 40% of the resistance the platform assumes.
set_wire_rc -clock -layer M5

# Build the tree from LVT buffers
# The skew is bounded because the port budgets count from the mean register arrival, and a tree that spends
# skew on data paths moves the port registers away from it.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25 -max_slew 45 -sink_clustering_size 40

# Give each SRAM a leaf buffer of its own beside the nearest leaf of its registers
# The SRAM clock pin loads as much as 50 register pins, so on a shared leaf it slowed the edges of every
# register there. The new buffer hangs on the same branch as that leaf, so the SRAM is clocked with its registers.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach entry $sram_clocks {
    lassign $entry pin peers gate
    lassign [$pin getAvgXY] ok pin_x pin_y
    set leaf ""
    set best_distance 1e18
    foreach peer $peers {
        foreach iterm [$peer getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            # the SRAMs' own gates are off the clock until they are hung on it
            if {[$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            lassign [$driver getAvgXY] ok x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set leaf [$driver getInst]
            }
        }
    }
    if {$leaf eq ""} {
        error "cts: no leaf found for [[$pin getInst] getName]"
    }
    set branch [[$leaf findITerm A] getNet]
    if {$gate ne ""} {
        hang_sram_gate $block $buffer_master $pin $gate $branch $index
        puts [format "cts: %s behind %s, beside %s, %.1f um away" [[$pin getInst] getName] [$gate getName] \
            [$leaf getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        incr index
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on its own buffer beside %s, %.1f um away" [[$pin getInst] getName] [$leaf getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}
global_connect
detailed_placement

# Read the constraints again against the tree
read_constraints_propagated
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corners 6_cts_tree

# Repair slew and load, then setup and hold at both corners
# Hold keeps 8 ps in hand for what routing and extraction take away.
set_effort high
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 8

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
report_corners 6_cts
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_cts_drv.rpt
report_design_area
save_stage 6_cts
