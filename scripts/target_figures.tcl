# Layout and timing figures for the target check

source $::env(PROJECT_ROOT)/scripts/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set figures [open $::env(FIGURES_OUT) w]
puts $figures "stage [expr {$routed ? "routed" : "placed"}]"
puts $figures "design $::env(LAYOUT_DB)"

# Count cells by threshold flavour, leaving out taps, fill and decaps
set counts [dict create L 0 SL 0 R 0 other 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
dict for {flavour count} $counts {
    puts $figures "cells_$flavour $count"
}
set core [$block getCoreArea]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "core_width_um %.3f" [expr {double([$core dx]) / $dbu}]]
puts $figures [format "core_area_um2 %.1f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]

# Measure the clock arrival at every register but the clock gates and SRAMs, midway between early and late
if {$clock_tree_built} {
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $arrivals] == 0} {
        puts "Figures: no clock arrival could be read at the registers"
    } else {
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $figures "clock_sinks [llength $arrivals]"
        puts $figures [format "clock_insertion_min_ps %.1f" $low]
        puts $figures [format "clock_insertion_max_ps %.1f" $high]
        puts $figures [format "clock_insertion_mean_ps %.1f" $mean]
        puts $figures [format "clock_skew_ps %.1f" [expr {$high - $low}]]
    }
} else {
    puts "Figures: no clock tree yet, so no insertion delay or skew"
}

# Record the worst setup slack of each plane bus bit
for {set bit 0} {$bit < 64} {incr bit} {
    set ends [find_timing_paths -from [get_ports "gfx_plane_in\[$bit\]"] -to [get_ports "gfx_plane_out\[$bit\]"] \
        -path_delay max]
    if {[llength $ends] == 0} {
        puts "Figures: no timed path from gfx_plane_in\[$bit\] to gfx_plane_out\[$bit\]"
        continue
    }
    puts $figures [format "plane_slack_ps %d %.1f" $bit [expr {[[lindex $ends 0] slack] * 1e12}]]
}
close $figures
puts "Figures: written to $::env(FIGURES_OUT)"
