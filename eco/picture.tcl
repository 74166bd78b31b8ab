# Picture of the ECO's spares and nets

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Read the used spares and the rerouted nets from the ECO's change list
set used {}
set rerouted {}
set channel [open $::env(ECO_CHANGES)]
while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
        used { lappend used [lindex $line 1] }
        rerouted { lappend rerouted [lindex $line 1] }
    }
}
close $channel
if {![llength $used] || ![llength $rerouted]} {
    error "picture: $::env(ECO_CHANGES) lists no used spare or no rerouted net"
}
puts "Picture: [llength $used] spares and [llength $rerouted] nets"

# Show cells and the rerouted nets' wires, the used spares in one colour and the nets in another
proc draw {} {
    global used rerouted
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $rerouted {
        select -type Net -name $name -highlight 1
    }
    foreach name $used {
        select -type Inst -name $name -highlight 0
    }
    gui::clear_selections
    save_image -area $::env(PICTURE_AREA) -resolution 0.06 $::env(PICTURE)
}
gui::show draw false
