# Plane bus budgets

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set constraints [read [set channel [open $::env(PLANE_BUS_SDC)]]]
    close $channel

    # Take the budgets from the functional constraints
    set budgets {}
    foreach {direction ports} {input plane_in output plane_out} {
        foreach side {max min} {
            if {![regexp "set_${direction}_delay \\{\\*\\}\\\$outside -$side (\[0-9.\]+) \\\$$ports\\M" $constraints -> value]} {
                error "plane_bus_budget: no $side $direction delay on \$$ports in $::env(PLANE_BUS_SDC)"
            }
            dict set budgets $direction $side $value
        }
    }

    # Move them to the ideal clock edge. Both ends of a crossing count from the same reference register, so
    # its arrival cancels, but this timer takes it late at one end and early at the other with no pessimism
    # removal (58.6 ps of setup and of hold at SS). Sign-off's timer gives the crossings this slack.
    set clock [get_clocks clk]
    foreach side {max min} {
        set_input_delay -clock $clock -$side [dict get $budgets input $side] [get_ports {gfx_plane_in[*]}]
        set_output_delay -clock $clock -$side [dict get $budgets output $side] [get_ports {gfx_plane_out[*]}]
    }
    puts "Plane bus: budgets of [dict get $budgets input max] ps in and [dict get $budgets output max] ps out on the ideal clock edge"
}
