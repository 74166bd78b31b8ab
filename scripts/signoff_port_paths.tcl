# Port paths in a sign-off timing session

set run $::env(SIGNOFF_RUN)
set corner $::env(SIGNOFF_CORNER)

# Read the session's own Liberty files and constraints, as in the reference register's session
source [file join [file dirname [info script]] signoff_session.tcl]
set files [signoff_session_files $run func $corner]
foreach library [dict get $files libraries] {
    read_liberty $library
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef

# Constrain as sign-off does
set ::clock_tree_built 1
foreach file [dict get $files constraints] {
    source $file
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Read the parasitics again, since the budgets' arrival search kept the nets' models from before the loads
read_spef $run/parasitics/$corner.spef
puts "Sign-off paths: $run at $corner, worst setup [format %.3f [worst_slack -max]] ps, hold [format %.3f [worst_slack -min]] ps"

# Write the worst path into the ports and the path into each named port, late and early
set output [open $::env(PATHS_OUT) w]
set references {}
foreach side {max min} {
    set targets [list $::env(PATH_PORTS)]
    foreach port [split $::env(PATH_ENDS_$side)] {
        if {$port ne ""} { lappend targets $port }
    }
    foreach target $targets {
        with_output_to_variable text [list report_checks -to [get_ports $target] -path_delay $side \
            -format full_clock_expanded -fields {input} -digits 3]
        puts $output "Corner: $corner"
        puts $output $text
        puts "Sign-off paths: $corner $side into $target"
        foreach {match pin} [regexp -all -inline {(\S+) \(\S+\)\n\s*\S+\s+\S+\s+clock uncertainty} $text] {
            dict set references $pin 1
        }
    }
}

# Write the early and late clock arrival at each reference register of the paths
foreach pin [dict keys $references] {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "signoff_port_paths: no rising clk arrival at $pin"
    }
    puts $output "Reference: $corner $pin $early $late"
    puts "Sign-off paths: $corner reference $pin early $early late $late ps"
}
close $output
