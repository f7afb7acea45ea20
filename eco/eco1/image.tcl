# cpe_top ECO layout pictures

set kit $::env(KIT_DIR)
foreach lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/fakeram_256x64.lef $::env(PART_LEF)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop the power grid from this session, so the cells and wiring show
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# Draw the whole top when no nets are named
if {![info exists ::env(IMAGE_NETS)] || $::env(IMAGE_NETS) eq ""} {
    save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}] \
        $::env(IMAGE_PNG)
    if {![file exists $::env(IMAGE_PNG)]} {
        error "image: $::env(IMAGE_PNG) not written"
    }
    puts "picture $::env(IMAGE_PNG) written"
    exit
}

# Read the nets, one name a line
set file [open $::env(IMAGE_NETS)]
set names [lsearch -all -inline -not [lmap line [split [read $file] \n] {string trim $line}] {}]
close $file
if {![llength $names]} {
    error "image: $::env(IMAGE_NETS) names no net"
}
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "image: no net $name in $::env(IMAGE_DEF)"
    }
    lappend nets $net
}

# Find the nets' cells and the box around their pins
set cells {}
set boxes {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            lappend cells [$inst getName]
        }
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set cells [lsort -unique $cells]

# Take the given area, or the pins' box with 15 um around it
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    set area $::env(IMAGE_AREA)
    if {[llength $area] != 4} {
        error "image: IMAGE_AREA '$area' is not x1 y1 x2 y2"
    }
} else {
    set margin 15.0
    set area [list \
        [expr {max(0.0, [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($dbu) - $margin)}] \
        [expr {max(0.0, [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($dbu) - $margin)}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($dbu) + $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($dbu) + $margin}]]
}

# Highlight the nets and their cells, and leave out every other net
# The viewer draws only focused nets once any net is focused, and it has no setting that only dims the rest.
# Every cell still shows, so the highlighted ones can be found among their neighbours.
foreach net $nets {
    gui::focus_net $net
    gui::highlight_net [$net getName] 0
}
foreach cell $cells {
    gui::highlight_inst $cell 1
}

# Hide the fillers, which would grey over the cells and the wiring on M1 and M2
set hidden {}
foreach control {{Instances/Physical/Fill cell} Instances/Physical/Welltap} {
    lappend hidden -display_option [list $control false]
}
save_image -area $area -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.02}] \
    {*}$hidden $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
    error "image: $::env(IMAGE_PNG) not written"
}
puts [format "picture %s written: %d nets, %d cells, area %.1f %.1f %.1f %.1f um" $::env(IMAGE_PNG) [llength $nets] \
    [llength $cells] {*}$area]
