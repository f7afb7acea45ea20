# Level netlist for equivalence

# Read the last stage
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

# Find the masters with supply pins only
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical [$master getName]
    }
}
puts "netlist: leaving out [join $physical {, }]"

# Write the netlist without them
write_verilog -remove_cells $physical $::env(NETLIST_FULL)

# Write a copy without the scan outputs
# The RTL ties scan_out low where the netlist drives it from the chains, so that port is left out of the comparison.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_COMPARED)
