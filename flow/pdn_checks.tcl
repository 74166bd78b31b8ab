# Power grid checks

set block [ord::get_db_block]

# Drop the M7 obstruction that kept the straps out of the plane bus corridor
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Check that every supply pin of a cell or macro is on its net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "pdn_checks: $unconnected supply pins are not connected"
}

# Check that each supply net is one piece
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Check the supply pins against the pin contract
source [file join [file dirname [info script]] pin_contract.tcl]
set contract [read_pin_contract $::env(PIN_CONTRACT)]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![dict exists $contract $name]} {
        error "pdn_checks: supply pin $name is missing from the layout or the pin contract"
    }
    set wanted [lsort [lindex [dict get $contract $name] 2]]
    if {[port_shapes $bterm] ne $wanted} {
        error "pdn_checks: the $name pins differ from the pin contract's [llength $wanted] shapes"
    }
}
puts "Power grid: supply pins as in the pin contract"
