# Port slack in the flow's final timing

# Set up the final report's session: its corners and libraries from its log, the final database and constraints,
# and the final extraction read into each corner
set results $::env(LAYOUT_RESULTS)
set channel [open $::env(FINAL_REPORT_LOG)]
set log [read $channel]
close $channel
set libraries [regexp -all -inline -line {^read_liberty -corner (\S+) (\S+)$} $log]
if {![llength $libraries]} {
    error "flow_port_slack: no read_liberty -corner line in $::env(FINAL_REPORT_LOG)"
}
set corners {}
foreach {line corner library} $libraries {
    if {$corner ni $corners} { lappend corners $corner }
}
define_corners {*}$corners
foreach {line corner library} $libraries {
    read_liberty -corner $corner $library
}
read_db $results/6_final.odb
read_sdc $results/6_1_fill.sdc
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
puts "Flow timing: $results at [join $corners {, }]"

# Stop unless the session gives the final report's worst slacks
set channel [open $::env(FINAL_TIMING_REPORT)]
set report [read $channel]
close $channel
foreach side {max min} {
    if {![regexp -line "^worst slack $side (\\S+)$" $report -> reported]} {
        error "flow_port_slack: no worst $side slack in $::env(FINAL_TIMING_REPORT)"
    }
    set measured [format %.3f [worst_slack -$side]]
    puts "Flow timing: worst $side slack $measured ps, the final report $reported ps"
    if {abs($measured - $reported) > 0.05} {
        error "flow_port_slack: the session does not give the final report's worst $side slack"
    }
}

# Write the worst setup and hold slack into the ports at each corner
set ports [get_ports $::env(FLOW_PORTS)]
set output [open $::env(SLACKS_OUT) w]
set worst {}
foreach corner $corners {
    foreach side {max min} {
        set path [lindex [find_timing_paths -to $ports -path_delay $side -scenes $corner -sort_by_slack] 0]
        if {$path eq ""} {
            error "flow_port_slack: no $side path into $::env(FLOW_PORTS) at $corner"
        }
        set slack [format %.3f [get_property $path slack]]
        set port [get_full_name [get_property $path endpoint]]
        puts $output [join [list $corner $side $slack $port] \t]
        puts "Flow timing: $corner $side $slack ps at $port"
        lappend worst $corner $side $port
    }
}

# Write each worst path with its clock paths, for the terms against sign-off
if {[info exists ::env(PATHS_OUT)]} {
    set paths [open $::env(PATHS_OUT) w]
    foreach {corner side port} $worst {
        with_output_to_variable text [list report_checks -to [get_ports $port] -path_delay $side -scenes $corner \
            -format full_clock_expanded -fields {input} -digits 3]
        puts $paths $text
    }
    close $paths
    puts "Flow timing: worst paths in $::env(PATHS_OUT)"
}

# Write the early and late clock arrival at the flow's reference register, which the budgets count from
set channel [open $results/6_1_fill.sdc]
set constraints [read $channel]
close $channel
if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints -> reference]} {
    foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $reference]]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts $output [join [list $corner reference $early $late $reference] \t]
            puts "Flow timing: $corner reference $reference early $early late $late ps"
        }
    }
}
close $output
