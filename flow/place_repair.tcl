# Setup repair at placement, with ideal clocks and placement parasitics at the slow corner
#
# After global placement, the flow buffers long wires for slew and capacitance only, so the register hops
# between regions (cost store to its stations and back, the schedule copies) keep slow buffer chains.
# Setup repair here sizes and rebuffers them on the legalized placement, and detailed placement then
# legalizes what it added. Run ahead of legalization instead, the repair clumped buffers that legalizing
# spread again (HPWL +25%, 200 um at most). The repair after the clock tree then starts near closure.
# Hold is left to the repair after the tree.

estimate_parasitics -placement
puts "Placement repair: before"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
puts "Placement repair: after"
report_worst_slack -max -digits 1
report_tns -digits 1
