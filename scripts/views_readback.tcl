# Read-back of the hand-off views at a top level

# Load the abstract and one corner's model, with the port driver's library
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(DRIVER_LIB)
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(TOP_NETLIST)
link_design views_top
puts "Read-back: $::env(VIEWS_LIB) as [get_full_name [get_cells *]]"

# Apply the views' own constraints of this model's mode and corner, as a top reads them
read_sdc $::env(VIEWS_SDC)
puts "Read-back: constraints $::env(VIEWS_SDC)"

# Time the top as sign-off times the block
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
