# Clock arrival at the registers and macros, as the timing models count it

set run $::env(SIGNOFF_RUN)
set corner $::env(SIGNOFF_CORNER)

# Load the sign-off session's libraries, layout and parasitics
source [file join [file dirname [info script]] signoff_session.tcl]
set files [signoff_session_files $run func $corner]
foreach library [dict get $files libraries] {
    read_liberty $library
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef

# Constrain as the models were written: the views' constraints, an ideal clock source and nominal delays
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set_input_transition 0 [get_ports clk]
read_spef $run/parasitics/$corner.spef

# Read the rising edge's early and late arrival at every clock pin
set sinks {}
foreach pin [all_registers -clock_pins] {
    set instance [sta::sta_to_db_inst [$pin instance]]
    set kind [expr {[[$instance getMaster] isBlock] ? "macro" : "register"}]
    lappend sinks [list $kind [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Report the earliest and latest of each kind, and the latest sinks of all
foreach kind {register macro} {
    set found [lsearch -all -inline -index 0 $sinks $kind]
    if {![llength $found]} continue
    set earliest [lindex [lsort -real -index 2 $found] 0]
    set latest [lindex [lsort -real -index 3 $found] end]
    puts [format "Clock sinks: %s %d, earliest %.1f ps (%s), latest %.1f ps (%s)" $kind [llength $found] \
        [lindex $earliest 2] [lindex $earliest 1] [lindex $latest 3] [lindex $latest 1]]
}
foreach sink [lrange [lsort -real -decreasing -index 3 $sinks] 0 7] {
    puts [format "Latest sink: %.1f ps %s (%s)" [lindex $sink 3] [lindex $sink 1] [lindex $sink 0]]
}
