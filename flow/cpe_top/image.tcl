# cpe_top layout picture

set kit $::env(KIT_DIR)
foreach lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/fakeram_256x64.lef $::env(PART_LEF)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells and macros with power and signal wires left out
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution 0.5 $::env(IMAGE_PNG)
puts "picture $::env(IMAGE_PNG) written"
