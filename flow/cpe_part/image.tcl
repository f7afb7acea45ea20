# cpe_part layout picture
set kit $::env(KIT_DIR)
foreach lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/fakeram_256x64.lef] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins without the power grid
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/M3 Layers/M6 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}] {*}$hidden $::env(IMAGE_PNG)
puts "picture $::env(IMAGE_PNG) written"
