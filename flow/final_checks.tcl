# Final timing checks

# Extract the final DEF again, as sign-off does, in place of the final report's own extraction
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/6_final.spef
set log $::env(LOG_DIR)/6_extract.log
if {[catch {exec $::env(EXTRACT_TOOL) -no_init -no_splash -exit $::env(EXTRACT_TCL) > $log 2>@1} message]} {
    error "final_checks: extraction failed ($message), see $log"
}
puts [lindex [split [string trim [read [set channel [open $log]]]] "\n"] end]
close $channel

# Read the parasitics into each corner, since the final report reads them once
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Record slack at both corners
set report $::env(REPORTS_DIR)/6_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report
puts [read [set channel [open $report]]]
close $channel

# Record the routed slack of every plane bus bit at the slow corner
set report $::env(REPORTS_DIR)/6_plane_bus.rpt
set channel [open $report w]
puts $channel "bit slack_ps"
set worst {}
for {set bit 0} {$bit < 64} {incr bit} {
    set path [find_timing_paths -to [get_ports "gfx_plane_out\[$bit\]"] -path_delay max -corner slow]
    set slack [get_property $path slack]
    puts $channel [format "%d %.1f" $bit $slack]
    if {![llength $worst] || $slack < [lindex $worst 1]} {
        set worst [list $bit $slack]
    }
}
close $channel
puts [format "Plane bus: worst routed slack %.1f ps at bit %d, all 64 bits in %s" [lindex $worst 1] [lindex $worst 0] $report]
