# Functional mode, 1.25 GHz grade: the 1.1 GHz constraints with the grade's period and the same shares of it at the ports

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

# Clock
create_clock -name clk -period 800 [ports_named clk]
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

# Functional mode holds scan_en low, which turns every scan flip-flop and clock gate to its functional input.
# The scan_shift mode times scan_en and the shift paths.
set_case_analysis 0 [ports_named scan_en]

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Video in, reset and scan inputs
set video_in [ports_named {vin_valid vin_data[*] vin_frame_start vin_line_start vin_line_end vin_config rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 320 $video_in
set_input_delay {*}$outside -min 0 $video_in

# Video out and scan outputs
set video_out [ports_named {vout_valid vout_data[*] vout_frame_start vout_line_start vout_line_end vout_config scan_out[*]}]
set_output_delay {*}$outside -max 360 $video_out
set_output_delay {*}$outside -min 0 $video_out

# Graphics plane bus, which crosses the block without a register
set plane_in [ports_named {gfx_plane_in[*]}]
set plane_out [ports_named {gfx_plane_out[*]}]
set_input_delay {*}$outside -max 320 $plane_in
set_input_delay {*}$outside -min 0 $plane_in
set_output_delay {*}$outside -max 320 $plane_out
set_output_delay {*}$outside -min 0 $plane_out
