# Power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with rails on M1 and M2, straps on M5 and M6, and M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.856 -pitch 12.8 -offset 3.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts at 0.08 um, because the default arrays break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Connect the M5 straps to the M4 supply stripes of the SRAMs
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memories -layers {M4 M5}

# Keep M7 straps out of the plane bus corridor, which is the bus extent and 5 um either side
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bus_x {}
foreach bterm [$block getBTerms] {
    if {[string match {gfx_plane_*} [$bterm getName]]} {
        lappend bus_x [lindex [$bterm getFirstPinLocation] 1]
    }
}
if {[llength $bus_x] != 128} {
    error "pdn: found [llength $bus_x] plane bus pins, not 128"
}
set corridor_left [expr {[tcl::mathfunc::min {*}$bus_x] - 5 * $dbu}]
set corridor_right [expr {[tcl::mathfunc::max {*}$bus_x] + 5 * $dbu}]
set die [$block getDieArea]
set corridor [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
    $corridor_left [$die yMin] $corridor_right [$die yMax]]
puts [format "Plane bus corridor without M7 straps: %.2f to %.2f um" \
    [expr {double($corridor_left) / $dbu}] [expr {double($corridor_right) / $dbu}]]
