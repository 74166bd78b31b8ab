# Pin placement from the pin contract

source [file join [file dirname [info script]] pin_contract.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set contract [read_pin_contract $::env(PIN_CONTRACT)]

# Match the netlist's ports with the contract's signal pins, name and direction
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] $bterm
    }
}
set signals [dict filter $contract script {name entry} {expr {[lindex $entry 1] ni {POWER GROUND}}}]
set missing {}
foreach name [dict keys $ports] {
    if {![dict exists $signals $name]} {
        lappend missing $name
    }
}
set extra {}
foreach name [dict keys $signals] {
    if {![dict exists $ports $name]} {
        lappend extra $name
    }
}
if {[llength $missing]} {
    error "io_place: [llength $missing] ports of the netlist are not in the pin contract: [lrange [lsort -dictionary $missing] 0 9]"
}
if {[llength $extra]} {
    error "io_place: the pin contract names [llength $extra] ports that the netlist lacks: [lrange [lsort -dictionary $extra] 0 9]"
}
dict for {name bterm} $ports {
    set direction [lindex [dict get $signals $name] 0]
    if {[$bterm getIoType] ne $direction} {
        error "io_place: port $name is [$bterm getIoType] in the netlist and $direction in the pin contract"
    }
}

# Place each pin with the contract's layer, centre and size
dict for {name bterm} $ports {
    set shapes [lindex [dict get $signals $name] 2]
    if {[llength $shapes] != 1} {
        error "io_place: port $name has [llength $shapes] shapes in the pin contract"
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
        -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
}

# Check that every pin landed exactly on its contract shape
dict for {name bterm} $ports {
    if {[port_shapes $bterm] ne [lindex [dict get $signals $name] 2]} {
        error "io_place: port $name is at [port_shapes $bterm], the pin contract has [lindex [dict get $signals $name] 2]"
    }
}
puts "Pins: [dict size $ports] ports placed from the pin contract"
