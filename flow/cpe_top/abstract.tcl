# cpe_top routed abstract
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/8_finish.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]

# Read the bump feed points that the grid script wrote
set file [open $build/power_sources.toml]
set text [read $file]
close $file
set feeds [dict create]
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = (\[^\n\]*)" $text -> list]} {
        error "abstract: $build/power_sources.toml has no feed points for $net"
    }
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        dict lappend feeds $net [list $x $y]
    }
}

# Give each supply a pin on the M9 straps under its bump sites
# The top has no supply ports, so the abstract would else carry the whole grid as pins. The feed points of one
# site stand 2 um apart along a strap, and a wider step starts the next site.
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set sites 0
    set runs {}
    foreach point [lsort -real -index 0 [lsort -real -index 1 [dict get $feeds $net]]] {
        lassign $point x y
        set last [lindex $runs end]
        if {[llength $last] && [lindex $last 0] == $x && $y - [lindex $last 2] <= 2.01} {
            lset runs end 2 $y
        } else {
            lappend runs [list $x $y $y]
        }
    }
    foreach run $runs {
        lassign $run x low high
        set centre [expr {round($x * $dbu)}]
        set strap {}
        foreach box $straps {
            if {[lindex $box 0] <= $centre && $centre <= [lindex $box 2] &&
                [lindex $box 1] <= round($low * $dbu) && round($high * $dbu) <= [lindex $box 3]} {
                set strap $box
                break
            }
        }
        if {![llength $strap]} {
            error "abstract: no $net strap on M9 under the feed points at x $x from $low to $high um"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 [lindex $strap 0] [expr {round($low * $dbu)}] [lindex $strap 2] [expr {round($high * $dbu)}]
        $pin setPlacementStatus FIRM
        incr sites
    }
    puts "abstract: $net has $sites pin shapes on M9"
}

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "abstract $::env(LEF) written"
