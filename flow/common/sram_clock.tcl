# Clock helpers of the 1100 MHz grade's layouts

# Clock gates of the SRAMs
# In the 1100 MHz grade each SRAM wrapper clocks its macro through a clock gate of its own. The gate cannot drive
# the macro's 25 fF clock pin at the tree's slew, so the tree stage hangs the gate on the register tree and puts a
# leaf buffer between the gate and the macro: the gate's output is the macro's branch.

# The clock gate that drives an SRAM's clock pin alone, or "" where the pin is on the clock itself
proc sram_clock_gate {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        return ""
    }
    if {[llength [$net getITerms]] != 2} {
        error "cts: [$gate getName] drives more than the clock pin of [[$pin getInst] getName]"
    }
    return $gate
}

# Hang an SRAM's gate on a branch of the built tree, and drive the macro from a leaf buffer of its own
# The gate's clock pin joins the branch that feeds the nearest leaf of the macro's registers, so the macro is
# clocked two cells after that branch, one cell after its registers. The buffer stands beside the gate.
proc hang_sram_gate {block buffer_master pin gate branch index} {
    [$gate findITerm CLK] connect $branch
    set gated [$pin getNet]
    $gated setSigType CLOCK
    $pin disconnect
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
}

# The partition's mean register insertion at SS, from the clock insertion report of its routed layout
proc partition_insertion {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {clock cpe_part registers: \d+ pins, mean ([-\d.]+) ps} $text -> mean]} {
        error "cts: $path gives no mean insertion of the partition's registers"
    }
    return $mean
}

# Mean rising arrival of clk at the registers' clock pins, as the clock insertion report counts it
# Registers behind clock gates count, and the clock gates, SRAMs and partitions do not.
proc register_clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */*] {
        if {![get_property $pin is_register_clock]} continue
        set master [get_property [get_property $pin instance] ref_name]
        if {$master eq "cpe_part" || $master eq "fakeram_256x64" || [string match ICG* $master]} continue
        foreach clock [get_property $pin clocks] {
            if {[get_property $clock name] eq "clk"} {
                set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "no register of clk found"
    }
    return [expr {$sum / $count}]
}
