# cpe_top clock tree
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
set_wire_rc -clock -layer M5

# Build both trees from LVT buffers
# The partitions' clock pins stay on the clk tree, and the builder delays the top's registers by the insertion
# delay that the partitions' routed views carry.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25 -max_slew 45 -sink_clustering_size 40

# Give each SRAM a leaf buffer of its own beside the nearest leaf of its registers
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
    if {$gate ne ""} {
        hang_sram_gate $block $buffer_master $pin $gate [[$leaf findITerm A] getNet] $index
        puts [format "cts: %s behind %s, beside %s, %.1f um away" [[$pin getInst] getName] [$gate getName] \
            [$leaf getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        incr index
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on its own buffer beside %s, %.1f um away" [[$pin getInst] getName] [$leaf getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}
global_connect
join_pass_trees
detailed_placement

# Read the constraints again against the trees
read_constraints_propagated
estimate_parasitics -placement

# Delay the axi_clk tree to the clk arrival
# The two trees have roots of their own, so the builder cannot balance them. Buffers go in at the axi_clk port,
# one at a time, until its mean register arrival at SS is within 8 ps of clk's. Every axi_clk register is in the
# register file, which is where the two clocks meet.
set axi_net [[$block findBTerm axi_clk] getNet]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
for {set step 0} {$step < 40} {incr step} {
    set core [mean_clock_arrival clk ss]
    set axi [mean_clock_arrival axi_clk ss]
    puts [format "cts: mean register arrival clk %.1f ps, axi_clk %.1f ps" $core $axi]
    if {$axi > $core - 8} break
    set buffer [odb::dbInst_create $block $delay_master axi_clk_delay_$step]
    set net [odb::dbNet_create $block axi_clk_delayed_$step]
    $net setSigType CLOCK
    foreach iterm [$axi_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $axi_net
    [$buffer findITerm Y] connect $net
    set root [[lindex [$net getITerms] 0] getInst]
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
}

# Keep the delay chain out of repair
# The chain sets the axi_clk latency, so repair must neither size nor remove it.
set_dont_touch [get_cells axi_clk_delay_*]
detailed_placement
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

# Legalize the new cells, the pass-through's new repeaters raised first where it stands in columns
raise_pass_repeaters
detailed_placement
check_placement -verbose

# Report the repaired trees
estimate_parasitics -placement
report_corners 6_cts
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_cts_drv.rpt
report_design_area
save_stage 6_cts
