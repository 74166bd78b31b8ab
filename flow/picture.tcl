# Picture of a layout

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and the signal pins, without the supply grid
proc draw {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    set layers {M4 M5}
    if {[info exists ::env(PICTURE_LAYERS)]} {
        set layers $::env(PICTURE_LAYERS)
    }
    foreach layer $layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    set resolution 0.25
    if {[info exists ::env(PICTURE_RESOLUTION)]} {
        set resolution $::env(PICTURE_RESOLUTION)
    }
    save_image -resolution $resolution $::env(PICTURE)
}
gui::show draw false
