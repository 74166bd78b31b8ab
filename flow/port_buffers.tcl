# Port buffers at their pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set input_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set output_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc is_repeater {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Take each port's buffer, or add one where the flow put none (scan_en, scan_in, outputs driven by logic), as
# BUFx4 at an input, which drives the wire into the block, and BUFx2 at an output. The clock is the tree's root,
# and the plane bus has its own edge buffers.
set moved 0
set added 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $port eq "clk" || [string match gfx_plane_* $port]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port_buffers: port $port has no net"
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        puts "Port buffers: port $port drives or takes no cell"
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set master [expr {$input ? $input_master : $output_master}]
    set first [lindex $pins 0]
    if {[llength $pins] == 1 && [is_repeater [$first getInst]] && [$first isInputSignal] == $input} {
        set buffer [$first getInst]
        $buffer swapMaster $master
    } else {
        set buffer [odb::dbInst_create $block $master [string map {[ _ ] {}} $port]_pin_buffer]
        set inner [odb::dbNet_create $block [string map {[ _ ] {}} $port]_buffered]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm [expr {$input ? "A" : "Y"}]] connect $net
        [$buffer findITerm [expr {$input ? "Y" : "A"}]] connect $inner
        incr added
    }

    # Stand the buffer at the pin inside the core, in the pin's region if it has one
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach area [$region getBoundaries] {
            if {[$area xMin] <= $x && $x < [$area xMax] && [$area yMin] <= $y && $y < [$area yMax]
                    && [$buffer getRegion] ne $region} {
                if {[$buffer getRegion] ne "NULL"} {
                    [$buffer getRegion] removeInst $buffer
                }
                $region addInst $buffer
            }
        }
    }

    # Keep repair off the buffer and the pin's net, since it sized some port buffers down to delay cells.
    # Legalization may still move the buffer; place_checks.tcl then fixes it in place.
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr moved
}
global_connect
puts "Port buffers: $moved buffers at their pins, $added of them added"
