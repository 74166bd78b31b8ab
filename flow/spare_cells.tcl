# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Cells of one group, by name and master
set spare_group {
    nand2_0 NAND2xp5 nand2_1 NAND2xp5 nor2_0 NOR2xp33 nor2_1 NOR2xp33 inv_0 INVx1 inv_1 INVx1
    ao21 AO21x1 oa21 OA21x2 ao22 AO22x1 xor2 XOR2xp5 buf_0 BUFx2 buf_1 BUFx2 flop DFFHQNx1 tie TIELOx1
}
set group_area 0
foreach {cell master_name} $spare_group {
    set master [$db findMaster ${master_name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spare_cells: no cell ${master_name}_ASAP7_75t_L"
    }
    set spare_master($cell) $master
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight]}]
}

# Collect the placed cells of each unit by hierarchical name; view synthesis by its stage g and h registers
set units {
    config    {^u_config\.}
    schedule  {^u_(core|east)_schedule\.}
    output    {^u_output\.}
    synthesis {^u_synthesis\.[a-z_]+_[gh](\[|\$)}
    input     {^u_input\.}
    station_0 {^u_cost_store\.g_station\[0\]\.u_station\.}
    station_1 {^u_cost_store\.g_station\[1\]\.u_station\.}
    station_2 {^u_cost_store\.g_station\[2\]\.u_station\.}
    station_3 {^u_cost_store\.g_station\[3\]\.u_station\.}
    census    {^u_census\.}
    forward   {^u_forward\.}
    reverse   {^u_reverse\.}
    check     {^u_check\.}
    map       {^u_view_disparity\.u_view[01]\.}
    line      {^u_line_store\.}
    reorder   {^u_reorder\.}
    read      {^u_view_read\.}
}
foreach {unit pattern} $units {
    set members($unit) {}
}
set bin [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit pattern} $units {
        if {[regexp $pattern $name]} {
            lappend members($unit) [list $x $y]
            break
        }
    }

    # Sum the cell area in square bins ten rows high
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    if {![info exists used($key)]} {
        set used($key) 0
    }
    set used($key) [expr {$used($key) + [$master getWidth] * [$master getHeight]}]
}
foreach {unit pattern} $units {
    if {![llength $members($unit)]} {
        error "spare_cells: no placed cell matches $pattern"
    }
}

# Count the macros' area into the bins, so that no group lands on one
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
        for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
            set used($column,$row) [expr {$bin * $bin}]
        }
    }
}

array set groups {config 4 schedule 4 output 6 synthesis 12 input 6 line 2 reorder 1 read 1
    census 1 forward 2 reverse 2 check 1 map 1}

# Cut a population into slices of equal count along its longer extent; returns each slice's cells
proc slices {cells count} {
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set cells [lsort -integer -index $axis $cells]
    set result {}
    for {set slice 0} {$slice < $count} {incr slice} {
        lappend result [lrange $cells [expr {$slice * [llength $cells] / $count}] \
            [expr {($slice + 1) * [llength $cells] / $count - 1}]]
    }
    return $result
}

# The least used bin under the half of a slice's cells nearest to its median, the nearer on a tie
proc free_spot {cells used_name bin} {
    upvar $used_name used
    set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
    set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    set ranked {}
    foreach cell $cells {
        lassign $cell x y
        lappend ranked [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] [expr {$x / $bin}],[expr {$y / $bin}]]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set best {}
    foreach entry [lrange $ranked 0 [expr {([llength $ranked] - 1) / 2}]] {
        lassign $entry distance key
        if {![llength $best] || $used($key) < [lindex $best 0]} {
            set best [list $used($key) $key]
        }
    }
    return [split [lindex $best 1] ,]
}

# Each cost store bank gets a group among its station's cells, in the half of the channel that faces it
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macros([string map {\\ {}} [$inst getName]]) $inst
    }
}
proc facing_cells {cells macro} {
    set box [$macro getBBox]
    set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set west [expr {[$box xMax] <= $middle_x}]
    set facing {}
    foreach cell $cells {
        lassign $cell x y
        if {($x < $middle_x) == $west && $y >= [$box yMin] && $y < [$box yMax]} {
            lappend facing $cell
        }
    }
    return $facing
}

# Plan the groups: region name, group number and the cells around its spot
set plan {}
foreach unit {config schedule output synthesis input line reorder read census forward reverse check map} {
    set number 0
    foreach slice [slices $members($unit) $groups($unit)] {
        lappend plan [list $unit $number $slice]
        incr number
    }
}
for {set bank 0} {$bank < 15} {incr bank} {
    set name "u_cost_store.g_bank\[$bank\].u_sram.u_macro"
    if {![info exists macros($name)]} {
        error "spare_cells: no macro $name"
    }
    set cells [facing_cells $members(station_[expr {$bank / 4}]) $macros($name)]
    if {![llength $cells]} {
        error "spare_cells: no station cell faces $name"
    }
    lappend plan [list station $bank $cells]
}

# Build each group at its spot: a tie cell holds every input low, the flop takes the register clock
set clock [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares 0
foreach entry $plan {
    lassign $entry unit number cells
    lassign [free_spot $cells used $bin] column row
    set used($column,$row) [expr {$used($column,$row) + $group_area}]
    set origin_x [expr {max($column * $bin, [$core xMin])}]
    set origin_y [expr {max($row * $bin, [$core yMin])}]

    set prefix spare_${unit}_$number
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set region NULL
    foreach candidate [$block getRegions] {
        foreach box [$candidate getBoundaries] {
            if {[$box xMin] <= $origin_x && $origin_x < [$box xMax] && [$box yMin] <= $origin_y && $origin_y < [$box yMax]} {
                set region $candidate
            }
        }
    }

    # Stack the cells two microns wide, row over row
    set x 0
    set y 0
    foreach {cell master_name} $spare_group {
        set inst [odb::dbInst_create $block $spare_master($cell) ${prefix}_$cell]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$cell eq "flop" && $pin eq "CLK"} {
                $iterm connect $clock
            } elseif {[$iterm isOutputSignal] && $cell eq "tie"} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        if {$x + [$spare_master($cell) getWidth] > 2 * $dbu} {
            set x 0
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$spare_master($cell) getWidth]}]

        # Keep repair off the gates and the tie cell; the tree builder must be free to take the flop
        if {$cell ne "flop"} {
            $inst setDoNotTouch 1
        }
        if {$region ne "NULL"} {
            $region addInst $inst
        }
        incr spares
    }
    $tie_net setDoNotTouch 1
    puts [format "Spare cells: %s group %d at (%.1f, %.1f) um%s" $unit $number \
        [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] \
        [expr {$region eq "NULL" ? "" : " in region [$region getName]"}]]
}
global_connect
puts "Spare cells: $spares cells in [llength $plan] groups"
