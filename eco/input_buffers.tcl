# Input buffers at the pins

# Buffer every data input whose nearest load lies more than 20 um from its pin. The flow placed the port
# buffers beside the input registers, up to 112 um from the pins, and a timing model can carry that wire only
# as pin capacitance and delay from an ideal source, so the models read those inputs up to 6 ps off sign-off.
# A new buffer at the pin drives the wire from inside the block; the old port buffers stay where they are.
set pin_buffer_distance [expr {20 * $dbu}]
set pin_buffers 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $port eq "clk"} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        lassign [$iterm getAvgXY] valid x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $nearest] || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {![llength $loads] || $nearest <= $pin_buffer_distance} continue

    # Put the loads behind a buffer in the fill nearest the pin
    regsub -all {\[([0-9]+)\]} $port {_\1} stem
    set wire [add_net ${stem}_pin]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $wire
    }
    set inst [add_cell ${stem}_pin_buffer BUFx4_ASAP7_75t_L [list A $net Y $wire]]
    set core [$block getCoreArea]
    place_in_fill $inst [expr {max($pin_x, [$core xMin])}] [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    lassign [$inst getLocation] x y
    puts [format "ECO: %s (BUFx4) at (%.3f, %.3f) um for %s, whose nearest load was %.1f um away" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $port [expr {double($nearest) / $dbu}]]
    lappend new_cells $inst
    lappend touched_nets $net $wire
    incr pin_buffers
}
puts "ECO: $pin_buffers input buffers at their pins"
