# Macro columns and unit regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Find a macro by its hierarchy name, dropping the backslashes that flattening may add
proc find_macro {name_wanted} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {$name eq $name_wanted} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro_place: [llength $found] macros are named $name_wanted"
    }
    return [lindex $found 0]
}

# Place a macro with its pins on the M4 tracks. The placer snaps up to the next track (0.048 um), so a
# north macro is asked for one track lower to keep it inside the core.
proc place_inside {name x y orientation inward} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    place_macro -macro_name $name -location [list $x [expr {$y + $inward * 0.048}]] -orientation $orientation
    set box [[$block findInst $name] getBBox]
    if {[$box yMax] > [$core yMax] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box xMin] < [$core xMin]} {
        error "macro_place: $name lies outside the core"
    }
}

# List the spaces and two-macro columns from west to east, north macro first. An R0 column has its pins on
# the west edge and an MY column on the east edge, and the south macro is mirrored (MX or R180). Space widths
# are for a 680 um core, and all but the 1 um gaps between back-to-back columns grow with a wider core.
set line_store {u_line_store.g_macro[*].u_sram.u_macro}
set bank {u_cost_store.g_bank[*].u_sram.u_macro}
set layout [list \
    [list space input 20] \
    [list column MY [string map {* 0} $line_store] [string map {* 4} $line_store]] \
    [list space census_west 19] \
    [list column R0 [string map {* 1} $line_store] [string map {* 5} $line_store]] \
    [list gap 1] \
    [list column MY [string map {* 2} $line_store] [string map {* 6} $line_store]] \
    [list space census_east 19] \
    [list column R0 [string map {* 3} $line_store] [string map {* 7} $line_store]] \
    [list gap 1] \
    [list column MY [string map {* 0} $bank] [string map {* 1} $bank]] \
    [list space station_0 17.5] \
    [list column R0 [string map {* 2} $bank] [string map {* 3} $bank]] \
    [list gap 1] \
    [list column MY [string map {* 4} $bank] [string map {* 5} $bank]] \
    [list space station_1 17.5] \
    [list column R0 [string map {* 6} $bank] [string map {* 7} $bank]] \
    [list space core 80] \
    [list column MY [string map {* 8} $bank] [string map {* 9} $bank]] \
    [list space station_2 17.5] \
    [list column R0 [string map {* 10} $bank] [string map {* 11} $bank]] \
    [list gap 1] \
    [list column MY [string map {* 12} $bank] [string map {* 13} $bank]] \
    [list space station_3 17.5] \
    [list column R0 [string map {* 14} $bank] {u_reorder.u_sram.u_macro}] \
    [list space synthesis 0] \
]

# Share the width that the macros leave among the spaces in proportion
set macro_width 0.0
set planned_space 0.0
set fixed_gap 0.0
foreach item $layout {
    lassign $item kind a b c
    if {$kind eq "column"} {
        set width [expr {double([[[find_macro $b] getMaster] getWidth]) / $dbu}]
        set macro_width [expr {$macro_width + $width}]
    } elseif {$kind eq "space"} {
        set planned_space [expr {$planned_space + $b}]
    } else {
        set fixed_gap [expr {$fixed_gap + $a}]
    }
}
set planned_rest [expr {680.0 - $macro_width - $planned_space - $fixed_gap}]
set layout [lreplace $layout end end [list space synthesis $planned_rest]]
set scale [expr {($core_width - $macro_width - $fixed_gap) / ($planned_space + $planned_rest)}]
puts [format "Macro columns: %.2f um of macros, spaces scaled by %.3f" $macro_width $scale]

# Check for a channel of at least 10 um at every pin edge
foreach item $layout {
    lassign $item kind name width
    if {$kind eq "space" && $width * $scale < 10.0} {
        error [format "macro_place: the %s space is %.1f um wide, under 10 um; the core is too narrow" $name [expr {$width * $scale}]]
    }
}

# Place the columns flush with the north and south core edges
set mirror {R0 MX MY R180}
set x $core_left
set spaces {}
foreach item $layout {
    lassign $item kind a b c
    if {$kind eq "space"} {
        set width [expr {$b * $scale}]
        dict set spaces $a [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    } elseif {$kind eq "gap"} {
        set x [expr {$x + $a}]
    } else {
        set north [find_macro $b]
        set south [find_macro $c]
        set width [expr {double([[$north getMaster] getWidth]) / $dbu}]
        set north_y [expr {$core_top - double([[$north getMaster] getHeight]) / $dbu}]
        place_inside [$north getName] $x $north_y $a -1
        place_inside [$south getName] $x $core_bottom [dict get $mirror $a] 0
        set x [expr {$x + $width}]
    }
}

# Hold each unit in its region, and the stations in the channels that their bank groups face. The rest of
# the cost store is left to the placer, because held in the core it lengthens the paths to the far stations.
# A cell joins the first region that names its unit.
set regions {
    input       {input}                    {u_input u_config}
    line_store  {census_west census_east}  {u_line_store u_census}
    station_0   {station_0}                {u_cost_store.g_station[0].u_station}
    station_1   {station_1}                {u_cost_store.g_station[1].u_station}
    station_2   {station_2}                {u_cost_store.g_station[2].u_station}
    station_3   {station_3}                {u_cost_store.g_station[3].u_station}
    core        {core}                     {u_forward u_reverse u_check}
    synthesis   {synthesis}                {u_view_disparity u_synthesis u_output}
}
foreach {name boxes units} $regions {
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [dict get $spaces $box] left right
        odb::dbBox_create $region [expr {round($left * $dbu)}] [$core yMin] [expr {round($right * $dbu)}] [$core yMax]
    }
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} continue
        set cell [string map {\\ {}} [$inst getName]]
        foreach unit $units {
            if {[string first "$unit." $cell] == 0} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "macro_place: no cells found for region $name"
    }
    puts "Region $name: $members cells"
}

# Spread the register stages between regions
source [file join [file dirname [info script]] stage_regions.tcl]
