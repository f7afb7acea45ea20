# Clock gates of the SRAMs in the clock-tree stage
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
