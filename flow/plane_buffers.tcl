# Plane bus edge buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set buffer_width [$buffer_master getWidth]

# Find the driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the two rows under the north edge and the two over the south edge
set rows {}
foreach row [$block getRows] {
    dict lappend rows [lindex [$row getOrigin] 1] $row
}
set heights [lsort -integer [dict keys $rows]]
set edge_rows [list north [lrange $heights end-1 end] south [lrange $heights 0 1]]

# Note the cells already in them
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] in [concat {*}[dict values $edge_rows]]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Put a buffer at the first free site at or east of x (um), in the row segment under x
proc place_in_row {inst segments x taken_name} {
    upvar $taken_name taken
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set row NULL
    foreach segment $segments {
        set box [$segment getBBox]
        if {[$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax]} {
            set row $segment
        }
    }
    if {$row eq "NULL"} {
        error "plane_buffers: no row at [$inst getName]"
    }
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set left [[$row getBBox] xMin]
    set y [lindex [$row getOrigin] 1]
    set x [expr {$left + round(($x * $dbu - $left) / $site) * $site}]
    for {set tries 0} {$tries < 200} {incr tries} {
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + $width}]]
            return
        }
        set x [expr {$x + $site}]
    }
    error "plane_buffers: no free site near [$inst getName]"
}

# Give each bit a strong SLVT buffer under its north pin and one over its south pin, with no other cell between
for {set bit 0} {$bit < 64} {incr bit} {
    set port_in [$block findBTerm "gfx_plane_in\[$bit\]"]
    set port_out [$block findBTerm "gfx_plane_out\[$bit\]"]
    set net_in [$port_in getNet]
    set net_out [$port_out getNet]

    # Reuse the buffer that synthesis put between the ports as the north buffer, else add one
    set driver [driver_of $net_out]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && [[[$driver getInst] findITerm A] getNet] eq $net_in} {
        set north [$driver getInst]
        $north swapMaster $buffer_master
    } elseif {$net_in eq $net_out} {
        set north [odb::dbInst_create $block $buffer_master "gfx_plane_north_buffer_$bit"]
        $port_out disconnect
        set net_out [odb::dbNet_create $block "gfx_plane_bus_$bit"]
        $port_out connect $net_out
        [$north findITerm A] connect $net_in
        [$north findITerm Y] connect $net_out
    } else {
        error "plane_buffers: gfx_plane_out\[$bit\] is not a plain copy of gfx_plane_in\[$bit\]"
    }

    # Insert the south buffer between the north buffer and the south pin
    set south [odb::dbInst_create $block $buffer_master "gfx_plane_south_buffer_$bit"]
    set crossing [odb::dbNet_create $block "gfx_plane_crossing_$bit"]
    [$north findITerm Y] disconnect
    [$north findITerm Y] connect $crossing
    [$south findITerm A] connect $crossing
    [$south findITerm Y] connect $net_out

    # Centre each buffer on its pin, alternating between two rows
    set pin_x [lindex [$port_in getFirstPinLocation] 1]
    set x [expr {double($pin_x - $buffer_width / 2) / $dbu}]
    set row [expr {$bit % 2}]
    place_in_row $north [dict get $rows [lindex [dict get $edge_rows north] $row]] $x taken
    place_in_row $south [dict get $rows [lindex [dict get $edge_rows south] $row]] $x taken

    # Keep the repairs away from the crossing
    foreach object [list $north $south $net_in $crossing $net_out] {
        $object setDoNotTouch 1
    }
}
puts "Plane bus: 128 edge buffers placed"
