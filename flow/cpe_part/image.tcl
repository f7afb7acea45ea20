# cpe_part layout picture

set kit $::env(KIT_DIR)
foreach lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/fakeram_256x64.lef] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Drop the power grid and its pins from this session, so the signal and clock wiring shows
# The M6 straps, their pin shapes and the M1 rails cover the whole core at this scale.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}

# Hide the fillers and taps, which would grey over the wiring on M1 and M2
set hidden {}
foreach control {{Instances/Physical/Fill cell} Instances/Physical/Welltap} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.15}] {*}$hidden \
    $::env(IMAGE_PNG)
puts "picture $::env(IMAGE_PNG) written"
