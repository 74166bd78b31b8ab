# Hand-off constraints for a top-level session

# The block's constraints source the sign-off command's sdc.tcl to find the register that the port budgets count
# from. A top has neither that file nor the block's registers, so the budgets are written out from the clock edge
# at the pin, with the reference arrivals that scripts/signoff_reference.tcl measured in the sign-off run.

package require sha256

lassign $argv sdc mode corner reference_log run out
if {$out eq ""} {
    puts stderr "usage: tclsh handoff_sdc.tcl SDC MODE CORNER REFERENCE_LOG RUN OUT"
    exit 2
}
puts "Hand-off constraints: $sdc, mode $mode at $corner, into $out"

# Read the reference register and its arrivals
set channel [open $reference_log]
set text [read $channel]
close $channel
foreach name {pin early late} {
    if {![regexp -line "^Reference $name: (\\S+)$" $text -> reference($name)]} {
        puts stderr "Hand-off constraints: no reference $name in $reference_log"
        exit 1
    }
}
set arrival(max) $reference(late)
set arrival(min) $reference(early)

# Record the constraints with objects as tokens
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
interp alias $recorder unknown {} apply {{command args} { error "$command is not a command that the hand-off constraints can carry" }}

# Skip the sign-off command's sdc.tcl, used here only for at_mean_arrival; stop on any other file
interp alias $recorder source {} apply {{file} {
    if {[file tail $file] ne "sdc.tcl"} { error "cannot follow source $file" }
}}
$recorder eval {set ::clock_tree_built 1}
set channel [open $sdc]
set constraints [read $channel]
close $channel
if {[catch {$recorder eval $constraints} message]} {
    puts stderr "Hand-off constraints: $sdc: $message"
    exit 1
}
interp delete $recorder
puts "Hand-off constraints: [llength $recorded] commands recorded"

# Turn a token list back into an object query
proc query {tokens} {
    set kinds [lsort -unique [lmap token $tokens { lindex [split $token :] 0 }]]
    if {[llength $kinds] != 1} { error "mixed objects in one argument: $tokens" }
    set names [lmap token $tokens { string range $token [string first : $token]+1 end }]
    switch [lindex $kinds 0] {
        port { return "\[get_ports {[join $names]}\]" }
        clock { return "\[get_clocks {[join $names]}\]" }
        inputs { return {[all_inputs]} }
        data_inputs { return {[all_inputs -no_clocks]} }
        outputs { return {[all_outputs]} }
    }
    error "no query for [lindex $kinds 0]"
}

proc is_tokens {word} {
    expr {[llength $word] > 0 && [llength [lsearch -all -inline -regexp -not $word {^[a-z_]+:}]] == 0}
}

# Write the commands with the budgets moved to the clock edge at the pin
set lines {}
set moved 0
foreach call $recorded {
    set command [lindex $call 0]
    set words [lrange $call 1 end]

    # Leave out derates on the SRAM cells, which sit inside the block and are already in the models' arcs
    if {[lsearch -glob $words lib_cell:*] >= 0} {
        set note "# $command on the SRAM cells inside the block is left out: the models' check arcs carry it"
        if {[lindex $lines end] ne $note} { lappend lines $note }
        continue
    }

    set referenced [expr {[lsearch -exact $words reference:] >= 0}]
    set arguments {}
    foreach word $words {
        if {$word in {-reference_pin reference:}} continue
        lappend arguments [expr {[is_tokens $word] ? [query $word] : $word}]
    }
    if {$referenced} {
        if {$command ni {set_input_delay set_output_delay}} { error "$command counts from the reference register" }
        set side [expr {"-max" in $arguments ? "max" : ("-min" in $arguments ? "min" : "")}]
        if {$side eq ""} { error "$command without -max or -min: $words" }
        set at [lsearch -regexp $arguments {^-?[0-9.]+$}]
        set budget [lindex $arguments $at]
        set value [expr {$command eq "set_input_delay" ? $budget + $arrival($side) : $budget - $arrival($side)}]
        set arguments [lreplace $arguments $at $at [format %.3f $value]]
        incr moved
    }
    lappend lines [join [list $command {*}$arguments]]
}

# Write the file
set digest [sha2::sha256 -hex -filename $sdc]
set names {max late min early}
set channel [open $out.new w]
puts $channel "# Hand-off constraints of stereo_rerender, mode $mode at $corner"
puts $channel "# Generated by scripts/handoff_sdc.tcl from [file tail $sdc] and the sign-off run $run. Do not edit."
puts $channel "# Source: $sdc sha256 $digest"
puts $channel "# Reference: $reference(pin) early $reference(early) late $reference(late)"
puts $channel "#"
puts $channel "# Times are in ps and loads in fF, as in the ASAP7 libraries. Read this file with the model of mode $mode"
puts $channel "# at $corner. The block's port budgets count from the clock arrival at the register above, so each budget"
puts $channel "# is written here from the clock edge at the block's clk pin: input delay = budget + arrival and output"
puts $channel "# delay = budget - arrival, with the late arrival under -max and the early one under -min."
puts $channel ""
foreach line $lines {
    puts $channel $line
}
close $channel
file rename -force $out.new $out
puts "Hand-off constraints: [llength $lines] lines, $moved budgets moved by $reference(early) (min) and $reference(late) (max) ps"
