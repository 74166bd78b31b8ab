# Plane bus layers

# Keep each crossing between the two edge buffers on M7; the pin stubs reach it through vias
set crossings [get_nets gfx_plane_crossing_*]
if {[llength $crossings] != 64} {
    error "plane_bus_routing: found [llength $crossings] plane bus crossings, not 64"
}
set_net_routing -layers M7 $crossings
puts "Plane bus: 64 crossings held to M7"
