# Pin placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Snap a coordinate to the pin tracks, which are 0.048 um apart from 0.012 um on both M4 and M5
proc on_track {value} {
    return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# List the ports that match a pattern, and stop when none does
proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "io_place: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Place pins along one edge
proc place_side {side names start step} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set die_width [expr {double([$die dx]) / $dbu}]
    set die_height [expr {double([$die dy]) / $dbu}]
    set position $start
    foreach name $names {
        switch $side {
            west  { place_pin -pin_name $name -layer M4 -location [list 0 [on_track $position]] -pin_size {0.192 0.024} }
            east  { place_pin -pin_name $name -layer M4 -location [list $die_width [on_track $position]] -pin_size {0.192 0.024} }
            north { place_pin -pin_name $name -layer M5 -location [list [on_track $position] $die_height] -pin_size {0.024 0.192} }
            south { place_pin -pin_name $name -layer M5 -location [list [on_track $position] 0] -pin_size {0.024 0.192} }
        }
        set position [expr {$position + $step}]
    }
}

# Place the clock and reset at mid-height on the west edge
set middle [expr {$die_height / 2}]
set pitch 1.92
place_side west {clk} $middle 0
place_side west {rst_n} [expr {$middle - $pitch}] 0

# Place video in above them
set video_in [concat vin_valid [port_names vin_data*] vin_frame_start vin_line_start vin_line_end vin_config]
place_side west $video_in [expr {$middle + 2 * $pitch}] $pitch

# Place scan below them
set scan {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_side west $scan [expr {$middle - 3 * $pitch}] [expr {-$pitch}]

# Centre video out on the east edge
set video_out [concat vout_valid [port_names vout_data*] vout_frame_start vout_line_start vout_line_end vout_config]
place_side east $video_out [expr {$middle + [llength $video_out] * $pitch / 2}] [expr {-$pitch}]

# Place each plane bus bit on the north edge straight above its south pin. The bits are 16 M5 tracks
# (12 M7 tracks) apart and centred at x = 600 um of a 680 um core.
set bus_pitch 0.768
set bits 64
set bus_centre [expr {$core_left + 600.0 * $core_width / 680.0}]
set bus_start [expr {$bus_centre - ($bits - 1) * $bus_pitch / 2}]
set plane_in {}
set plane_out {}
for {set bit 0} {$bit < $bits} {incr bit} {
    lappend plane_in "gfx_plane_in\[$bit\]"
    lappend plane_out "gfx_plane_out\[$bit\]"
}
place_side north $plane_in $bus_start $bus_pitch
place_side south $plane_out $bus_start $bus_pitch

# Check that every port is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "io_place: port [$bterm getName] has no place"
    }
}
