# Routing ECO: clear the router's last violations on the routed database
#
# Where detailed routing leaves violations (an open at a cell pin that no track reaches, say), the cell that
# owns the pin nearest each marker is moved to a free place close by, with two sites of room on each side,
# while every other cell stays locked. The moved cells' nets lose their wires, get new guides from an
# incremental global route and are routed again. Up to three rounds; violations that remain are left to the
# flow's own check of unrouted nets and to sign-off.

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

set eco_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    set markers [eco_markers $eco_report]
    puts "Routing ECO: round $round starts with [llength $markers] violations"
    if {![llength $markers]} {
        break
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
        break
    }

    # Move only the chosen cells: lock the rest for the legalization
    set locked {}
    foreach inst [$eco_block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set names {}
    foreach inst $moved {
        lappend names [$inst getName]
        set location($inst) [$inst getLocation]
    }
    global_route -start_incremental
    set_placement_padding -instances [get_cells $names] -left 2 -right 2
    detailed_placement
    set_placement_padding -instances [get_cells $names] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Route the moved cells' nets again
    set nets {}
    foreach inst $moved {
        lassign $location($inst) x0 y0
        lassign [$inst getLocation] x1 y1
        puts [format "Routing ECO: %s moved by (%.3f, %.3f) um" [$inst getName] \
            [expr {double($x1 - $x0) / $eco_dbu}] [expr {double($y1 - $y0) / $eco_dbu}]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set eco_report $::env(REPORTS_DIR)/5_route_eco_$round.rpt
    detailed_route -output_drc $eco_report -droute_end_iter 64 -verbose 1
}
