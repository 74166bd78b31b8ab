# Reference clock arrivals and plane bus paths of a sign-off run

set run $::env(SIGNOFF_RUN)
set corner $::env(SIGNOFF_CORNER)
set mode $::env(SIGNOFF_MODE)

# Take the Liberty files and constraints from the sign-off session's own script, since it reads edited copies of some libraries
source [file join [file dirname [info script]] signoff_session.tcl]
set files [signoff_session_files $run $mode $corner]
foreach library [dict get $files libraries] {
    read_liberty $library
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef

# Constrain as sign-off does: tree built, clocks propagated, on-chip variation
set ::clock_tree_built 1
foreach file [dict get $files constraints] {
    source $file
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $run/parasitics/$corner.spef

# Find the register that the port budgets count from
set outside [at_mean_arrival clk]
set reference [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]
puts "Reference pin: [get_full_name $reference]"
puts "Reference mean: [format %.3f [mean_clock_arrival clk]]"

# Early and late arrival of the reference's rising clock edge
sta::redirect_string_begin
report_arrival -digits 3 $reference
set arrivals [sta::redirect_string_end]
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
    error "no rising clk arrival at the reference pin:\n$arrivals"
}
puts "Reference early: $early"
puts "Reference late: $late"

# Worst plane bus crossing, late and early
foreach side {max min} {
    report_checks -path_delay $side -through [get_ports {gfx_plane_in[*]}] -format full_clock_expanded \
        -fields {slew cap input} -digits 3
}
