# Core outline

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the standard-cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the core width frozen at RTL freeze. It was derived there from the utilization target at the fixed
# height, and a later netlist must not move the outline.
set site_width 0.054
set row_height 0.27
set height $::env(CORE_HEIGHT)
set width $::env(CORE_WIDTH)

# Snap the outline to whole sites and rows
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)

# Report the utilization of the outline
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height $utilization]

# Replace the stock outline with this one
initialize_floorplan \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
    -site $::env(PLACE_SITE)

# Add the routing tracks
source $::env(MAKE_TRACKS)
