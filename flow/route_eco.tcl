# Routing ECO

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDefUnits]

# Markers of a router report: a list of {type net x y}
proc eco_markers {report} {
    set markers {}
    if {![file exists $report]} {
        error "route_eco: the router wrote no report $report"
    }
    set channel [open $report]
    set type ""
    set net ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set net ""
        } elseif {[regexp {srcs:.*net:(\S+)} $line -> net]} {
        } elseif {[regexp {bbox = \( ([-0-9.]+), ([-0-9.]+) \) - \( ([-0-9.]+), ([-0-9.]+) \)} $line -> x0 y0 x1 y1]} {
            lappend markers [list $type $net [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
    }
    close $channel
    return $markers
}

# The movable cell whose pin on the net lies nearest to the marker
proc eco_cell_at {net_name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        return NULL
    }
    set best NULL
    set best_distance 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$iterm getAvgXY] valid px py
        if {!$valid} continue
        set distance [expr {abs($px - $x * $dbu) + abs($py - $y * $dbu)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Move the cells at the router's violations and route their nets again, up to three rounds.
# A violation here is most often an open at a pin that no track reaches, so the nearest cell moves to a
# free place with two sites of room on each side. What remains after three rounds is left to sign-off.
proc eco_clear_violations {report prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    for {set round 1} {$round <= 3} {incr round} {
        set markers [eco_markers $report]
        puts "Routing ECO: $prefix round $round starts with [llength $markers] violations"
        if {![llength $markers]} {
            return
        }

        set moved {}
        foreach marker $markers {
            lassign $marker type net x y
            set inst [eco_cell_at $net $x $y]
            if {$inst eq "NULL"} {
                puts "Routing ECO: no movable cell of net $net at ($x, $y) for a violation of type $type"
                continue
            }
            if {[lsearch -exact $moved $inst] < 0} {
                lappend moved $inst
                puts [format "Routing ECO: %s (%s) of net %s, %s at (%.3f, %.3f)" [$inst getName] \
                    [[$inst getMaster] getName] $net $type $x $y]
            }
        }
        if {![llength $moved]} {
            return
        }

        # Move only the chosen cells: lock the rest for the legalization
        set locked [eco_lock_except $moved]
        set names {}
        foreach inst $moved {
            lappend names [$inst getName]
            set location($inst) [$inst getLocation]
        }
        global_route -start_incremental
        set_placement_padding -instances [get_cells $names] -left 2 -right 2
        detailed_placement
        set_placement_padding -instances [get_cells $names] -left 0 -right 0
        eco_unlock $locked
        foreach inst $moved {
            lassign $location($inst) x0 y0
            lassign [$inst getLocation] x1 y1
            puts [format "Routing ECO: %s moved by (%.3f, %.3f) um" [$inst getName] \
                [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
        }
        eco_destroy_wires $moved
        global_route -end_incremental
        set report $::env(REPORTS_DIR)/5_route_eco_${prefix}_$round.rpt
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    }
    set markers [eco_markers $report]
    puts "Routing ECO: $prefix ends with [llength $markers] violations"
}

# Lock every placed cell but the given ones; returns the locked cells
proc eco_lock_except {free} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Take the wires off every signal net of the given cells
proc eco_destroy_wires {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} \
                    && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [llength $nets]
}

# Extract the routed layout from its DEF and time both corners on it
proc eco_extract {name} {
    set def $::env(RESULTS_DIR)/$name.def
    set spef $::env(RESULTS_DIR)/$name.spef
    set log $::env(LOG_DIR)/5_2_extract_$name.log
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec $::env(EXTRACT_TOOL) -no_init -no_splash -exit $::env(EXTRACT_TCL) > $log 2>@1} message]} {
        error "route_eco: extraction failed ($message), see $log"
    }
    puts [lindex [split [string trim [read [set channel [open $log]]]] "\n"] end]
    close $channel
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

eco_clear_violations $::env(REPORTS_DIR)/5_route_drc.rpt drc

# Repair hold on the extracted layout, with every existing cell locked. The repair before routing works
# on estimated wires, which read a few ps off at FF, most of all at the SRAM data inputs.
set margin $::env(ROUTE_ECO_HOLD_MARGIN)
eco_extract 5_route_eco_before
puts "Routing ECO: hold on the extracted layout before the repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
set before {}
foreach inst [$eco_block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set locked [eco_lock_except {}]
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
set changed {}
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
eco_unlock $locked
set nets [eco_destroy_wires $changed]
puts "Routing ECO: hold repair added or resized [llength $changed] cells; routing their $nets nets again"
global_route -end_incremental
set hold_report $::env(REPORTS_DIR)/5_route_eco_hold.rpt
detailed_route -output_drc $hold_report -droute_end_iter 64 -verbose 1
eco_clear_violations $hold_report hold

eco_extract 5_route_eco_after
puts "Routing ECO: hold on the extracted layout after the repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
