# Setup repair at placement

# Report slack at the slow corner with ideal clocks and placement parasitics
estimate_parasitics -placement
puts "Placement repair: before"
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup on the legalized placement, where the register hops between regions still carry the slow buffer
# chains of the slew repair. Run ahead of legalization, the repair clumped buffers that legalizing spread again
# (HPWL +25%, 200 um at most). Hold is left to the repair after the clock tree.
# Take the layout tool's own repair options, kept with the tool
if {[info exists ::env(REPAIR_OPTIONS_TCL)]} {
    source $::env(REPAIR_OPTIONS_TCL)
}
repair_timing_helper -setup

# Legalize the added buffers
detailed_placement

# Report slack after repair
estimate_parasitics -placement
puts "Placement repair: after"
report_worst_slack -max -digits 1
report_tns -digits 1
