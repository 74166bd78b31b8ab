# Picture of the ECO's cells

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Show cells and M2 to M5 wires in the whole die, and cells alone in each region, with the ECO's cells highlighted
proc draw {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    foreach layer {M2 M3 M4 M5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach pattern {u_synthesis.sample_limit_* *_pin_buffer} group {0 1} {
        select -type Inst -name $pattern -highlight $group
    }
    gui::clear_selections
    gui::fit
    save_image -resolution 0.7 $::env(PICTURE_DIR)/eco_layout.png
    foreach layer {M2 M3 M4 M5} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/Signal" visible false
    foreach {name area} $::env(PICTURE_AREAS) {
        save_image -area $area -resolution 0.08 $::env(PICTURE_DIR)/eco_$name.png
    }
}
gui::show draw false
