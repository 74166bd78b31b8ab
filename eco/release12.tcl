# Release 1.2 ECO

set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

# Load both corners, the start database and the constraints
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach flavour {L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_*.lib.gz] {
                read_liberty -corner $corner $lib
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
    }
    foreach name {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$name.lib
    }
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/plane_bus_budget.tcl
source $platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Time the paths into and out of the sample registers of stage g
proc stage_g_slack {label} {
    set registers [get_cells {u_synthesis.sample_g*}]
    set data [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    set into_setup [get_property [find_timing_paths -to $data -path_delay max -corner slow] slack]
    set into_hold [get_property [find_timing_paths -to $data -path_delay min -corner fast] slack]
    set from_setup [get_property [find_timing_paths -from $registers -path_delay max -corner slow] slack]
    set from_hold [get_property [find_timing_paths -from $registers -path_delay min -corner fast] slack]
    set design_setup [get_property [find_timing_paths -path_delay max -corner slow] slack]
    set design_hold [get_property [find_timing_paths -path_delay min -corner fast] slack]
    puts [format "ECO: %s, into the sample registers setup %.1f ps at SS and hold %.1f ps at FF, out of them %.1f and %.1f ps; design setup %.1f ps at SS, hold %.1f ps at FF" \
        $label $into_setup $into_hold $from_setup $from_hold $design_setup $design_hold]
}
stage_g_slack "before"

# Index the fill cells of each row by position, as the free sites for new cells
set fills [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fills $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
foreach y [dict keys $fills] {
    dict set fills $y [lsort -integer -index 0 [dict get $fills $y]]
}
set row_ys [lsort -integer [dict keys $fills]]
puts "ECO: [llength [concat {*}[dict values $fills]]] fill cells in [llength $row_ys] rows"

# Take out the fill cells of the nearest run that the cell fits in, and place the cell there
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed_fills {}
proc place_in_fill {inst target_x target_y} {
    global fills row_ys site_width removed_fills
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y $row_ys {
        if {abs($y - $target_y) > 4000} continue
        set run_start -1
        set run_end -1
        set run {}
        foreach fill [concat [dict get $fills $y] [list {-1 0 NULL}]] {
            lassign $fill x w inst_fill
            if {$x != $run_end || $inst_fill eq "NULL"} {
                if {$run_start >= 0 && $run_end - $run_start >= $width} {
                    set x0 [expr {max($run_start, min($run_end - $width, $target_x - $width / 2))}]
                    set x0 [expr {$run_start + (($x0 - $run_start) / $site_width) * $site_width}]
                    set cost [expr {abs($x0 + $width / 2 - $target_x) + abs($y - $target_y)}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $x0 $y]
                    }
                }
                set run_start $x
            }
            set run_end [expr {$x + $w}]
        }
    }
    if {![llength $best]} {
        error "release12: no free sites for [$inst getName] near ($target_x, $target_y)"
    }
    lassign $best cost x0 y
    set kept {}
    set orient R0
    foreach fill [dict get $fills $y] {
        lassign $fill x w inst_fill
        if {$x < $x0 + $width && $x + $w > $x0} {
            set orient [$inst_fill getOrient]
            lappend removed_fills [$inst_fill getName]
            odb::dbInst_destroy $inst_fill
        } else {
            lappend kept $fill
        }
    }
    dict set fills $y $kept
    $inst setOrient $orient
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
}

# Lock every start cell and open an incremental routing session
set start_insts [$block getInsts]
set start_names [dict create]
set locked {}
foreach inst $start_insts {
    dict set start_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(PROJECT_ROOT)/flow/global_route_prep.tcl
global_route -start_incremental

# Make a cell and join its pins
proc add_cell {name master_name connections} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

proc add_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Make the two edits of release 1.2
set new_cells {}
set touched_nets {}
source $::env(PROJECT_ROOT)/eco/sample_limit.tcl
source $::env(PROJECT_ROOT)/eco/input_buffers.tcl
set masters [dict create]
foreach inst $new_cells {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts "ECO: added [llength $new_cells] cells and took out [llength $removed_fills] fill cells"

# Join the supplies, check the placement and fill the gaps that the new cells left
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set fill_masters {}
foreach flavour {L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${name}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement -verbose

# Route the touched nets again: take off their wires and let the router redo them
proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set touched_nets [lsort -unique $touched_nets]
destroy_wires $touched_nets
puts "ECO: routing [llength $touched_nets] nets again"
global_route -end_incremental

# Route in detail; nets that the router leaves with a violation lose their wires and are routed again,
# because an incremental route can leave an open at a pin of a net that the ECO did not touch
proc route_until_clean {report} {
    global touched_nets
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
        set nets {}
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[regexp {srcs:.*net:(\S+)} $line -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
                    lappend nets $net
                }
            }
        }
        close $channel
        puts "ECO: detailed route round $round leaves violations on [llength $nets] nets"
        if {![llength $nets]} {
            return
        }
        global_route -start_incremental
        destroy_wires $nets
        global_route -end_incremental
        lappend touched_nets {*}$nets
    }
    error "release12: the router left violations after three rounds, see $report"
}
route_until_clean $reports/eco_route_drc.rpt

# Extract the routed layout from its DEF, as sign-off does, and time both corners on it
proc extract_and_time {name label} {
    global results reports
    set def $results/$name.def
    set spef $results/$name.spef
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec $::env(EXTRACT_TOOL) -no_init -no_splash -exit $::env(EXTRACT_TCL) > $reports/$name.extract.log 2>@1} message]} {
        error "release12: extraction failed ($message), see $reports/$name.extract.log"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    stage_g_slack $label
    set registers [get_cells {u_synthesis.sample_g*}]
    report_checks -from $registers -path_delay max -corner slow -fields {fanout cap slew} -digits 1 > $reports/$name.timing.rpt
    report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $reports/$name.timing.rpt
}
extract_and_time eco_routed "after routing"

# Repair setup and hold on the new cells alone: every other cell and net is held as it is
set new_names {}
foreach inst $new_cells {
    lappend new_names [$inst getName]
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend held_cells [$inst getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets -hierarchical *]
foreach name $new_names {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match u_synthesis.limited_* [$net getName]]} {
            unset_dont_touch [get_nets [$net getName]]
        }
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $new_names $name] < 0 || [[$inst getMaster] getName] ne [dict get $masters $name]} {
        lappend repaired $inst
    }
}
set lost {}
foreach name $new_names {
    if {[$block findInst $name] eq "NULL"} {
        lappend lost $name
    }
}
if {[llength $lost]} {
    error "release12: timing repair removed ECO cells: $lost"
}
puts "ECO: timing repair added or resized [llength $repaired] cells"
foreach inst $repaired {
    lassign [$inst getLocation] x y
    place_in_fill $inst $x $y
    if {[lsearch -exact $new_names [$inst getName]] < 0} {
        lappend new_names [$inst getName]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched_nets $net
            destroy_wires [list $net]
        }
    }
}
if {[llength $repaired]} {
    filler_placement -prefix ECO_FILLER_ $fill_masters
    global_connect
    check_placement -verbose
}
global_route -end_incremental
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets -hierarchical *]
# Route and time again: a repair that finds nothing to do may still leave nets to the incremental router
route_until_clean $reports/eco_repair_drc.rpt
extract_and_time eco_repaired "after repair"


# Give the start cells their placement status back and write the database
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
write_db $results/5_route.odb

# List what the ECO changed
set touched_nets [lsort -unique $touched_nets]
set channel [open $reports/eco_changes.txt w]
foreach name $new_names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "added %s %s %.3f %.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $removed_fills {
    puts $channel "removed_fill $name"
}
foreach net $touched_nets {
    puts $channel "rerouted [$net getName]"
}
close $channel
puts "ECO: [llength $new_names] cells added, [llength $removed_fills] fill cells taken out, [llength $touched_nets] nets routed again; list in $reports/eco_changes.txt"
