# Spare cells

# Centres of k clusters of points {x y ...}, by farthest-point seeds and ten rounds of k-means
proc spare_centres {points count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    set centres [list [lrange [spare_nearest $points $mean] 0 1]]
    while {[llength $centres] < $count} {
        set far_point {}
        set far_distance -1
        foreach point $points {
            lassign $point x y
            set distance 1e30
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$distance > $far_distance} {
                set far_distance $distance
                set far_point [list $x $y]
            }
        }
        lappend centres $far_point
    }

    for {set round 0} {$round < 10} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance 1e30
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $index
                }
                incr index
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
        }
        set index 0
        foreach entry $sums {
            lassign $entry sx sy n
            if {$n} {
                lset centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
            incr index
        }
    }
    return $centres
}

# The point nearest a place
proc spare_nearest {points place} {
    lassign $place px py
    set best {}
    set best_distance 1e30
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}

# Put clusters of spare cells over the registers of some logic
# Each group gives a name, a cluster count and a regular expression that register names match (without the
# backslashes of escaped names). A cluster is one tie cell and the cells of the list, every input on the tie
# cell's net and outputs open, set down in a row at the register nearest the cluster's centre, so the detailed
# placer legalises it into that logic. Spares and their tie nets are dont_touch, so repair never uses them.
proc place_spares {groups cells tie_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set tie [$db findMaster $tie_master]
    if {$tie eq "NULL"} {
        error "spares: no master $tie_master"
    }
    foreach {master count} $cells {
        if {[$db findMaster $master] eq "NULL"} {
            error "spares: no master $master"
        }
    }

    set kept {}
    set census [dict create]
    set total 0
    set placed_clusters 0
    foreach {group clusters pattern} $groups {
        # Find the group's registers
        set points {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isSequential] || [$master isBlock]} continue
            if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
            lassign [$inst getLocation] x y
            lappend points [list $x $y $inst]
        }
        if {[llength $points] < $clusters} {
            error "spares: $group matches [llength $points] registers, fewer than its $clusters clusters"
        }

        set cluster 0
        foreach centre [spare_centres $points $clusters] {
            lassign [spare_nearest $points $centre] x y anchor

            # Add the tie cell and its net
            set net [odb::dbNet_create $block spare_low_${group}_$cluster]
            set name spare_tie_${group}_$cluster
            set inst [odb::dbInst_create $block $tie $name]
            [$inst findITerm L] connect $net
            set row [list $inst]
            lappend kept $name [$net getName]
            dict incr census $tie_master

            # Add the spares with every input tied
            set index 0
            foreach {master count} $cells {
                for {set copy 0} {$copy < $count} {incr copy} {
                    set name spare_${group}_${cluster}_$index
                    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $net
                        }
                    }
                    lappend row $inst
                    lappend kept $name
                    dict incr census $master
                    incr index
                }
            }

            # Set the row down at the anchor register
            set left $x
            foreach inst $row {
                $inst setOrient [$anchor getOrient]
                $inst setLocation $left $y
                $inst setPlacementStatus PLACED
                set left [expr {$left + [[$inst getMaster] getWidth]}]
            }
            incr total [llength $row]
            puts [format "spares: %s cluster %d, %d cells at (%.2f, %.2f) um beside %s" $group $cluster [llength $row] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [string map {\\ {}} [$anchor getName]]]
            incr cluster
            incr placed_clusters
        }
    }

    # Power the new cells and keep them from repair
    global_connect
    set_dont_touch $kept
    foreach master [lsort [dict keys $census]] {
        puts "spares: [dict get $census $master] $master"
    }
    puts "spares: $total cells in $placed_clusters clusters"
}
