# Scan shift mode

source /opt/signoff/sdc.tcl

# Stop on a pattern that matches no port, so that a renamed port cannot leave a budget behind
proc ports_named {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_ports $pattern]
        if {[llength $matched] == 0} {
            error "no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# Shift clock
create_clock -name clk -period 10000 [ports_named clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their delays carry twice the cell derate.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port gets 4 ns of the shift period outside the block, and scan_en is timed like the rest
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
