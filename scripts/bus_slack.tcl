# Bus figures for the bus plan

source $::env(PROJECT_ROOT)/scripts/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set path_delay [expr {$timing_corner eq "slow" ? "max" : "min"}]
set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
set errors 0

proc on_macro {pin} {
    if {[string first / [get_full_name $pin]] < 0} {
        return 0
    }
    return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# Module and register bus of an endpoint or startpoint, without bit indices.
# A macro is its own module and its pins are its buses; ports belong to the module "ports".
proc group_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return [list ports [regsub {(\[[0-9]+\])+$} $name ""]]
    }
    regexp {^(.*)/([^/]+)$} $name -> instance terminal
    if {[on_macro $pin]} {
        return [list $instance [regsub {(\[[0-9]+\])+$} $terminal ""]]
    }
    set instance [regsub {\$.*$} $instance ""]
    if {![regexp {^(.*)\.([^.]+)$} $instance -> module register]} {
        set module top
        set register $instance
    }
    return [list $module [regsub {(\[[0-9]+\])+$} $register ""]]
}

# Place of a pin or port in um, or nothing when its cell is not placed
proc place_of {pin} {
    global block dbu
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        lassign [[$block findBTerm $name] getFirstPinLocation] valid x y
        if {!$valid} {
            return {}
        }
    } else {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[$iterm getInst] isPlaced]} {
            return {}
        }
        lassign [$iterm getAvgXY] valid x y
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Database net of a pin or port, or NULL when nothing is connected to it
proc net_of {pin} {
    global block
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return [[$block findBTerm $name] getNet]
    }
    return [[sta::sta_to_db_pin $pin] getNet]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Routed length in um on each layer of a net, from its wire paths
proc wire_layers {net} {
    global dbu
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$code == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last] > 0} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$code == $::odb::dbWireDecoder_VIA || $code == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$code == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return [dict map {layer length} $lengths {expr {double($length) / $dbu}}]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
    return "\[[join [lmap item $items {json_string $item}] ", "]\]"
}

# Collect the endpoints: register data pins, macro inputs, clock gate enables and output ports
set endpoints {}
foreach cell [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_register_clock]} {
                lappend endpoints $pin
            }
        }
    } elseif {[set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]] ne ""} {
        lappend endpoints $pin
    } else {
        puts "Bus figures: ERROR no data pin known on [get_full_name $cell] ([get_property $cell ref_name])"
        incr errors
    }
}
set gate_enables [dict create]
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    dict set gate_enables [get_full_name $pin] 1
    lappend endpoints $pin
}
lappend endpoints {*}[all_outputs]

# Add one startpoint and endpoint to a group, keeping its longest bit and the longest fan-in of each endpoint
proc add_pair {key start start_place end end_place} {
    global groups
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    dict set groups $key starts $start_name $start
    dict set groups $key ends $end_name $end
    if {![on_macro $start]} {
        dict set groups $key drivers $start_name 1
    }
    set span [distance $start_place $end_place]
    if {![dict exists $groups $key longest] || $span > [lindex [dict get $groups $key longest] 0]} {
        dict set groups $key longest [list $span $start_name $end_name]
    }
    if {![dict exists $groups $key spans $end_name] || $span > [dict get $groups $key spans $end_name]} {
        dict set groups $key spans $end_name $span
    }
}

proc placed {pin} {
    global unplaced
    set place [place_of $pin]
    if {[llength $place] == 0 && [incr unplaced] <= 10} {
        puts "Bus figures: ERROR [get_full_name $pin] is not placed"
    }
    return $place
}

# Pins and ports of a segment list's entry; a name that matches nothing is an error of the segment
proc segment_pins {segment names} {
    global errors
    set pins {}
    foreach name $names {
        set found [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
        if {[llength $found] == 0} {
            puts "Bus figures: ERROR segment $segment names $name, which the layout lacks"
            incr errors
        }
        lappend pins {*}$found
    }
    return $pins
}

set groups [dict create]
set unplaced 0
if {[info exists ::env(BUS_SEGMENTS)] && $::env(BUS_SEGMENTS) ne ""} {

    # Time the segments of the list in place of the groups: a name, its startpoints and its endpoints a line
    set list_file [open $::env(BUS_SEGMENTS)]
    set number 0
    foreach line [split [read $list_file] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[catch {llength $line} count] || $count != 3} {
            puts "Bus figures: ERROR $::env(BUS_SEGMENTS):$number is not a segment, its startpoints and its endpoints"
            incr errors
            continue
        }
        lassign $line segment start_names end_names
        set starts [segment_pins $segment $start_names]
        set ends [segment_pins $segment $end_names]
        if {[llength $starts] == 0 || [llength $ends] == 0} continue
        set key [list [lindex [group_of [lindex $starts 0]] 0] {*}[group_of [lindex $ends 0]] $segment]
        set start_places [lmap start $starts {placed $start}]
        foreach end $ends {
            set end_place [placed $end]
            foreach start $starts start_place $start_places {
                if {[llength $end_place] > 0 && [llength $start_place] > 0} {
                    add_pair $key $start $start_place $end $end_place
                }
            }
        }
    }
    close $list_file
    set measured "segments of $::env(BUS_SEGMENTS)"
} else {

    # Group every endpoint with the startpoints of its fan-in, by driving module and receiving bus
    foreach end $endpoints {
        set end_place [placed $end]
        if {[llength $end_place] == 0} continue
        lassign [group_of $end] to bus
        set end_name [get_full_name $end]
        foreach start [get_fanin -to $end -startpoints_only -flat] {
            if {[get_full_name $start] eq $end_name} continue
            set start_place [placed $start]
            if {[llength $start_place] > 0} {
                add_pair [list [lindex [group_of $start] 0] $to $bus] $start $start_place $end $end_place
            }
        }
    }
    set measured "[llength $endpoints] endpoints"
}
if {$unplaced > 0} {
    puts "Bus figures: ERROR $unplaced pins are not placed"
    exit 1
}
puts "Bus figures: $measured in [dict size $groups] groups"

# Time each group from its own startpoints and walk the worst path to each endpoint
set figures [open $::env(BUS_FIGURES) w]
set fields [list design $::env(LAYOUT_DB) stage [expr {$routed ? "routed" : "placed"}] corner $process \
    check $check parasitics $parasitics]
puts $figures "{[join [lmap {field value} $fields {string cat [json_string $field] ": " [json_string $value]}] ", "]}"
set measured_nets [dict create]
set bare_points [dict create]
dict for {key group} $groups {
    lassign $key from to bus segment
    set label [expr {$segment ne "" ? "segment $segment" : "group $from -> $to.$bus"}]
    set starts [dict values [dict get $group starts]]
    set ends [dict values [dict get $group ends]]
    lassign [dict get $group longest] longest longest_start longest_end
    set paths [find_timing_paths -from $starts -to $ends -path_delay $path_delay -endpoint_path_count 1 \
        -group_path_count [llength $ends] -unique_paths_to_endpoint]
    if {[llength $paths] < [llength $ends]} {
        puts "Bus figures: ERROR $label finds [llength $paths] paths to its [llength $ends] endpoints"
        incr errors
    }
    set worst ""
    set spans [dict get $group spans]
    set drivers [expr {[dict exists $group drivers] ? [dict get $group drivers] : {}}]
    set repeaters [dict create]
    set nets [dict create]
    foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        set points [get_property $path points]
        set launch [get_property [lindex $points 0] pin]
        set capture [get_property [lindex $points end] pin]

        # Take a macro's data bits and distance from the pins they leave by, since its startpoint is the macro clock
        if {[on_macro $launch]} {
            dict set drivers [get_full_name $launch] 1
        }
        set capture_name [get_full_name $capture]
        set span [distance [place_of $launch] [place_of $capture]]
        if {$span > $longest} {
            lassign [list $span [get_full_name $launch] $capture_name] longest longest_start longest_end
        }
        if {$span > [dict get $spans $capture_name]} {
            dict set spans $capture_name $span
        }

        # Collect the buffers, inverters and the nets that the path crosses from a driver to a load.
        # A full adder's path to its sum passes its carry output, whose net is not on the path, and
        # where that output drives nothing it has no net at all.
        set previous NULL
        foreach point $points {
            set pin [get_property $point pin]
            if {[string first / [get_full_name $pin]] >= 0} {
                set cell [get_cells -of_objects $pin]
                if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                    dict set repeaters [get_full_name $cell] 1
                }
            }
            set net [net_of $pin]
            if {$net eq "NULL"} {
                dict set bare_points [get_full_name $pin] 1
            } elseif {$net eq $previous} {
                dict set nets [$net getName] $net
            }
            set previous $net
        }
    }
    dict for {name net} $nets {
        dict set measured_nets $name $net
    }
    set receivers {}
    set gates {}
    foreach name [dict keys [dict get $group ends]] {
        if {[dict exists $gate_enables $name]} {
            lappend gates $name
        } else {
            lappend receivers $name
        }
    }
    set fields [list \
        from [json_string $from] to [json_string $to] bus [json_string $bus] \
        {*}[expr {$segment ne "" ? [list segment [json_string $segment]] : {}}] \
        starts [llength $starts] ends [llength $ends] timed [llength $paths] \
        slack_ps [expr {$worst eq "" ? "null" : [format %.1f $worst]}] \
        longest_um [format %.2f $longest] longest [json_list [list $longest_start $longest_end]] \
        drivers [json_list [dict keys $drivers]] receivers [json_list $receivers] gates [json_list $gates] \
        spans "{[join [lmap {name span} $spans {format "%s: %.1f" [json_string $name] $span}] ", "]}" \
        repeaters [json_list [dict keys $repeaters]] nets [json_list [dict keys $nets]]]
    puts $figures "{[join [lmap {field value} $fields {string cat [json_string $field] ": " $value}] ", "]}"
}

# Name the path points without a net
if {[dict size $bare_points] > 0} {
    puts "Bus figures: [dict size $bare_points] path points on pins without a net, such as [lindex [dict keys $bare_points] 0]"
}

# Write the routed length of every net on a setup path, layer by layer
if {$path_delay eq "max"} {
    dict for {name net} $measured_nets {
        set layers [lmap {layer length} [wire_layers $net] {format "%s: %.3f" [json_string $layer] $length}]
        puts $figures "{\"net\": [json_string $name], \"layers\": {[join $layers ", "]}}"
    }
    puts "Bus figures: routed layers of [dict size $measured_nets] nets"
}
close $figures
puts "Bus figures: [dict size $groups] groups timed for $check at $process, written to $::env(BUS_FIGURES)"
if {$errors > 0} {
    puts "Bus figures: $errors errors"
    exit 1
}
