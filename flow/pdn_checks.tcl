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
