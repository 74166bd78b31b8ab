# Bus figures for the bus plan

source $::env(PROJECT_ROOT)/scripts/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set long_um 150.0

# Layers that a net's wires use, or its route guides before detailed routing
proc net_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::new_dbWireDecoder]
        $decoder begin $wire
        while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_POINT]} {
                set layer [$decoder getLayer]
                if {$layer ne "NULL"} {
                    dict set layers [$layer getName] 1
                }
            }
        }
    } else {
        foreach guide [$net getGuides] {
            dict set layers [[$guide getLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Name and place of the cell or port that a path starts or ends at
proc cell_of {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        return $name
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc place_of {name} {
    global block
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return [$inst getLocation]
    }
    lassign [[$block findBTerm $name] getFirstPinLocation] valid x y
    return [list $x $y]
}

# Worst path to each endpoint of one segment, from the launching objects to the capturing objects.
# Where one side is left open, the pattern selects the cells on that side by name.
# The width counts the bits on the side named by counted, by default the capturing side when it is given.
proc segment {bus name from to pattern {counted ""}} {
    global block dbu
    set arguments {}
    if {[llength $from] > 0} {
        lappend arguments -from $from
    }
    if {[llength $to] > 0} {
        lappend arguments -to $to
    }
    if {[llength $arguments] == 0} {
        puts "Bus figures: ERROR $bus, $name: nothing matches"
        incr ::errors
        return
    }
    set ends [find_timing_paths {*}$arguments -path_delay max -endpoint_path_count 1 \
        -group_path_count 1000000 -unique_paths_to_endpoint]
    set starts [dict create]
    set finishes [dict create]
    set worst ""
    set longest 0.0
    set repeaters [dict create]
    set layers [dict create]
    set nets [dict create]
    foreach end $ends {
        set start [cell_of [get_property $end startpoint]]
        set finish [cell_of [get_property $end endpoint]]
        set other [expr {[llength $from] > 0 ? $finish : $start}]
        if {![llength [lmap glob $pattern {expr {[string match $glob $other] ? 1 : [continue]}}]]} continue
        dict set starts [get_full_name [get_property $end startpoint]] 1
        dict set finishes [get_full_name [get_property $end endpoint]] 1
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }

        # Measure the distance from the launching to the capturing cell
        foreach cell [list $start $finish] {
            set inst [$block findInst $cell]
            if {$inst ne "NULL" && ![$inst isPlaced]} {
                puts "Bus figures: ERROR $bus, $name: $cell is not placed"
                incr ::errors
                return
            }
        }
        lassign [place_of $start] x0 y0
        lassign [place_of $finish] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {$distance > $longest} {
            set longest $distance
        }

        # Collect the buffers, inverters and nets along the path
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                dict set repeaters [get_full_name $cell] 1
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    if {$counted eq ""} {
        set counted [expr {[llength $to] > 0 ? "to" : "from"}]
    }
    set width [dict size [expr {$counted eq "to" ? $finishes : $starts}]]
    if {$width == 0} {
        puts "Bus figures: ERROR $bus, $name: no timed path"
        incr ::errors
        return
    }
    foreach name_of_net [dict keys $nets] {
        set net [$block findNet $name_of_net]
        if {$net eq "NULL"} continue
        foreach layer [net_layers $net] {
            dict set layers $layer 1
        }
    }
    set layer_list [lsort [dict keys $layers]]
    if {[llength $layer_list] == 0} {
        set layer_list "unrouted"
    }
    dict lappend ::buses $bus [list $name $width $longest [dict size $repeaters] [join $layer_list ,] $worst]
    puts [format "Bus figures: %s, %s: %d bits, %.0f um, worst slack %.1f ps" $bus $name $width $longest $worst]
}

# Registers and macros by name
proc registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

# Data inputs of registers
proc data_pins {cells} {
    set found {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[string match */D [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

set errors 0
set buses [dict create]

# Cost store buses, one station a group
set groups {{0 1 2 3} {4 5 6 7} {8 9 10 11} {12 13 14}}
set core {u_reverse.* u_forward.*}
for {set group 0} {$group < 4} {incr group} {
    set station "u_cost_store.g_station\\\[$group\\\].u_station"
    set macros {}
    set address_pins {}
    set data_pins {}
    foreach bank [lindex $groups $group] {
        set macro "u_cost_store.g_bank\\\[$bank\\\].u_sram.u_macro"
        lappend macros {*}[get_cells $macro]
        lappend address_pins {*}[get_pins "$macro/addr_in*"]
        lappend data_pins {*}[get_pins "$macro/wd_in*"]
    }
    set address_registers [registers "$station.bank_address*"]
    set data_registers [registers "$station.bank_write_data*"]
    set read_registers [registers "$station.read_data*"]
    segment "cost address, group $group" "core to station" {} [data_pins $address_registers] $core
    segment "cost address, group $group" "station to bank" $address_registers $address_pins * from
    segment "cost write data, group $group" "core to station" {} [data_pins $data_registers] $core
    segment "cost write data, group $group" "station to bank" $data_registers $data_pins * from
    segment "cost read data, group $group" "bank to station" $macros [data_pins $read_registers] *
    segment "cost read data, group $group" "station to core" $read_registers {} u_reverse.*
}

# Unit to unit buses
segment "line store to synthesis" "line store to bridge" [registers "u_line_store.read_*"] {} u_view_read.*
segment "line store to synthesis" "within the bridge" [registers "u_view_read.*"] {} u_view_read.*
segment "line store to synthesis" "bridge to synthesis" [registers "u_view_read.*"] {} u_synthesis.*
segment "check to reorder" "check to reorder" [registers "u_check.*"] {} u_reorder.*
segment "synthesis to output" "synthesis to output" [registers "u_synthesis.*"] {} u_output.*

# Plane bus, port to port
segment "plane bus" "north to south" [get_ports "gfx_plane_in*"] [get_ports "gfx_plane_out*"] *

# Write one row a segment; a bus has a pipeline station between each two of its segments
set figures [open $::env(BUS_FIGURES) w]
puts $figures "# [expr {$routed ? "routed" : "placed"}] design $::env(LAYOUT_DB), slow corner, parasitics $parasitics"
puts $figures [format "%-28s %-22s %5s %9s %8s %9s %-14s %8s %s" bus segment width length_um stations repeaters layers slack_ps over_150_um]
dict for {bus rows} $buses {
    set stations [expr {[llength $rows] - 1}]
    set longest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
    foreach row $rows {
        lassign $row name width length repeaters layers worst
        puts $figures [format "%-28s %-22s %5d %9.1f %8d %9d %-14s %8.1f %s" $bus $name $width $length $stations \
            $repeaters $layers $worst [expr {$longest > $long_um ? "yes" : "no"}]]
    }
}
close $figures
puts "Bus figures: written to $::env(BUS_FIGURES)"
if {$errors > 0} {
    puts "Bus figures: $errors segments without figures"
    exit 1
}
