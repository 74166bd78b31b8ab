# Scan chain stitching by location

set block [ord::get_db_block]
set chains 16

# Find the driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "scan_stitch: net [$net getName] has no driver"
}

# Name the clock gate in front of a flop, or the flop itself where its clock is not gated
proc clock_group {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$inst getName]
}

# Collect the scan flip-flops with their places and clock groups
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} {
        error "scan_stitch: $master [$inst getName] clocks on the falling edge and would need a lockup latch"
    }
    if {![string match SDFH* $master]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_group $inst]]
}
set count [llength $flops]
if {$count < 2 * $chains} {
    error "scan_stitch: only $count scan flip-flops"
}

# Order flops by the mean x of their clock group, then by group and x, east or west. Tcl's lsort is
# stable, so sorting by the last key first leaves the earlier keys in charge.
proc group_order {flops westward} {
    array set sum {}
    array set members {}
    foreach flop $flops {
        lassign $flop inst x y group
        if {![info exists sum($group)]} {
            set sum($group) 0
            set members($group) 0
        }
        set sum($group) [expr {$sum($group) + $x}]
        incr members($group)
    }
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y group
        lappend keyed [list $flop [expr {$sum($group) / $members($group)}] $group $x]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    if {$westward} {
        set keyed [lreverse $keyed]
    }
    set order {}
    foreach entry $keyed {
        lappend order [lindex $entry 0]
    }
    return $order
}

# Pair the scan ports by height, lowest first
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: scan port of chain $chain is missing"
    }
    lassign [$scan_in getFirstPinLocation] valid x y
    lappend ports [list $chain $y $scan_in $scan_out]
}
set ports [lsort -integer -index 1 $ports]

# Cut the flops into one horizontal band a chain, with equal counts, lowest band first
set flops [lsort -integer -index 2 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]

    # Run east along the lower half of the band and back west along the upper half. Flops behind one clock
    # gate follow each other, ordered by the mean place of the group, because a link between two gated
    # branches sees their skew and needs delay cells for hold in scan shift.
    set half [expr {[llength $band] / 2}]
    set outward [group_order [lrange $band 0 [expr {$half - 1}]] 0]
    set inward [group_order [lrange $band $half end] 1]
    set order [concat $outward $inward]

    # Wire scan_in, each flop's output to the next flop's scan input, and the last output to scan_out
    lassign [lindex $ports $chain] port_chain port_y scan_in scan_out
    set previous [$scan_in getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_${port_chain}_[$inst getId]"]
            $output connect $net
        }
        set previous [$output getNet]
    }

    # Feed the port's buffers from the chain's end in place of their tie cell
    set net [$scan_out getNet]
    set load $scan_out
    while {![string match TIE* [[[[driver_of $net] getInst] getMaster] getName]]} {
        set driver [[driver_of $net] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "scan_stitch: scan_out\[$port_chain\] is driven by [$driver getName], not by a constant"
        }
        set load [$driver findITerm A]
        set net [$load getNet]
    }
    if {$load eq $scan_out} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$port_chain"]
        $buffer setLocation {*}[[lindex $order end 0] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        odb::dbInst_destroy [[driver_of $net] getInst]
        [$buffer findITerm Y] connect $net
    } else {
        $load disconnect
        $load connect $previous
    }
    lappend lengths [llength $order]
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Report the chain lengths
puts "Scan stitch: $count flip-flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
