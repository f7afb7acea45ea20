# cpe_top layout picture

set kit $::env(KIT_DIR)
foreach lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/fakeram_256x64.lef $::env(PART_LEF)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Drop the power grid from this session, so the cells and macros show
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}] $::env(IMAGE_PNG)
puts "picture $::env(IMAGE_PNG) written"
