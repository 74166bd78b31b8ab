# Placement checks

set block [ord::get_db_block]

# Fix the port buffers where legalization left them, at their pins, before the repair. Its cell moves along
# late paths took output buffers up to 47 um back towards their drivers, dont_touch or not.
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] eq "PLACED"} {
            [$iterm getInst] setPlacementStatus FIRM
            incr held
        }
    }
}
puts "Placement checks: $held port buffers fixed at their pins"

# Repair setup on the legalized placement
source $::env(PLACE_REPAIR_TCL)

# Connect the supply pins of cells that the repairs added, and stop on any that stay open
global_connect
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
    error "place_checks: $unconnected supply pins are not connected"
}

# Check that each supply net is one piece
check_power_grid -net VDD
check_power_grid -net VSS

# Check that every endpoint is timed
set report $::env(REPORTS_DIR)/3_constraints.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $report
set lines [split [string trim [read [set channel [open $report]]]] "\n"]
close $channel
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    puts [join $lines "\n"]
    error "place_checks: the constraints leave paths untimed, see $report"
}

# Record setup slack, which the slow corner sets
set report $::env(REPORTS_DIR)/3_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
puts [read [set channel [open $report]] 200]
close $channel
