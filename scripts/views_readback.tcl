# Read-back of the hand-off views at a top level

# Load the abstract and one corner's model, with the port driver's library
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(DRIVER_LIB)
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(TOP_NETLIST)
link_design views_top
puts "Read-back: $::env(VIEWS_LIB) as [get_full_name [get_cells *]]"

set early $::env(REFERENCE_EARLY)
set late $::env(REFERENCE_LATE)

# Record the views' constraints in an interpreter of their own, with objects as tokens
set recorder [interp create]
set recorded {}
proc record {args} {
    lappend ::recorded $args
}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
                 set_driving_cell set_load set_input_delay set_output_delay} {
    interp alias $recorder $command {} record $command
}
foreach {command kind} {get_ports port get_clocks clock get_lib_cells lib_cell} {
    interp alias $recorder $command {} apply {{kind patterns} { lmap pattern $patterns { string cat $kind: $pattern } }} $kind
}
interp alias $recorder all_inputs {} apply {{args} { expr {"-no_clocks" in $args ? "data_inputs:" : "inputs:"} }}
interp alias $recorder all_outputs {} list outputs:
interp alias $recorder at_mean_arrival {} apply {{clock} { list -clock $clock -reference_pin reference: }}
interp alias $recorder unknown {} apply {{command args} { error "the views' constraints use $command, which the read-back does not take" }}
$recorder eval {proc source {file} {}}
$recorder eval {set ::clock_tree_built 1}
set constraints [open $::env(VIEWS_SDC)]
$recorder eval [read $constraints]
close $constraints
interp delete $recorder
puts "Read-back: [llength $recorded] commands in $::env(VIEWS_SDC)"

# Turn tokens back into the top's objects; an empty list stays empty
proc objects {tokens} {
    set found {}
    foreach token $tokens {
        regexp {^([a-z_]+):(.*)$} $token -> kind pattern
        switch $kind {
            port { lappend found {*}[get_ports $pattern] }
            clock { lappend found {*}[get_clocks $pattern] }
            lib_cell { lappend found {*}[get_lib_cells -quiet $pattern] }
            inputs { lappend found {*}[all_inputs] }
            data_inputs { lappend found {*}[all_inputs -no_clocks] }
            outputs { lappend found {*}[all_outputs] }
        }
    }
    return $found
}
proc is_tokens {word} {
    expr {[llength $word] > 0 && [llength [lsearch -all -inline -regexp -not $word {^[a-z_]+:}]] == 0}
}

# Apply them at the top; budgets that count from the reference register count from its arrival there
foreach call $recorded {
    set command [lindex $call 0]
    set arguments {}
    set shifted 0
    set empty 0
    foreach word [lrange $call 1 end] {
        if {$word eq "-reference_pin"} {
            set shifted 1
        } elseif {$word eq "reference:"} {
            continue
        } elseif {[is_tokens $word]} {
            set found [objects $word]
            if {![llength $found]} { set empty 1 }
            lappend arguments $found
        } else {
            lappend arguments $word
        }
    }
    if {$empty} {
        # A derate on cells that the top does not hold must not fall back to the whole design
        puts "Read-back: skipped $command on [lrange $call 1 end], which matches nothing at the top"
        continue
    }
    if {$command in {set_input_delay set_output_delay} && $shifted} {
        set side [expr {"-max" in $arguments ? "late" : ("-min" in $arguments ? "early" : "")}]
        if {$side eq ""} { error "$command without -max or -min: [lrange $call 1 end]" }
        set at [lsearch -regexp $arguments {^-?[0-9.]+$}]
        set value [lindex $arguments $at]
        set arrival [set $side]
        set arguments [lreplace $arguments $at $at [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]]
    }
    $command {*}$arguments
}

# Time the top as sign-off times the block
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Write every port's worst setup and hold slack
set output [open $::env(SLACKS_OUT) w]
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [sta::port_direction $port]
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side]
        }
        foreach end $ends {
            puts $output [join [list $name $direction $side [format %.3f [get_property $end slack]]] \t]
            incr ports
        }
    }
}
close $output
puts "Read-back: $ports port slacks in $::env(SLACKS_OUT)"

# Keep the worst plane bus paths for the record
foreach side {max min} {
    report_checks -path_delay $side -through [get_ports {gfx_plane_in[*]}] -fields {slew cap} -digits 3
}
