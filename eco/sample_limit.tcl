# Sample limit

# Find the sample registers and the nets at their outputs
set output_nets [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_synthesis\.sample_g\\?\[([0-3])\\?\]\\?\[([0-9])\\?\]} [$inst getName] -> sample bit]} {
        dict set output_nets $sample $bit [[$inst findITerm QN] getNet]
        dict set registers $sample $bit $inst
    }
}
set found [llength [concat {*}[dict values $output_nets]]]
if {$found != 80} {
    error "sample_limit: found [expr {$found / 2}] sample registers, not 40"
}
puts "ECO: 40 sample registers of stage g found"

# A load is on the scan path if it is a scan input, or a buffer or delay cell that feeds only scan inputs,
# through more of them. A buffer that feeds both scan inputs and logic cannot be moved either way.
proc on_scan_path {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set scan 0
    set logic 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[on_scan_path $load]} {
            incr scan
        } else {
            incr logic
        }
    }
    if {$scan && $logic} {
        error "sample_limit: [$inst getName] feeds both scan inputs and logic"
    }
    return [expr {$scan > 0}]
}

# Limit each sample to 4-1019 between the sample registers and stage h. The registers keep the old limit
# to 0-1023, and the two limits compose, so only bits 2 to 0 change: a value of 0 to 3 (bits 9 to 2 all 0)
# becomes 4, and 1,020 to 1,023 (bits 9 to 2 all 1) becomes 1,019. The registers drive QN, so the logic takes
# and gives the inverted sample. Its three levels are pairs of bits, halves, and an OA222 for each changed bit.
# A buffer at each register output of bits 9 to 2 carries the pairs' load off the weak QN pin, whose net to
# stage h is already long. The cells are SLVT, because stage h has 137 ps of setup at SS and the limit sits at
# the start of its longest paths, the carry chains of the eye differences.
set moved_loads 0
foreach sample {0 1 2 3} {
    set q {}
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend q [dict get $output_nets $sample $bit]
    }
    lappend touched_nets {*}$q
    set prefix "u_synthesis.sample_limit_${sample}"
    set net_prefix "u_synthesis.limited_${sample}"
    foreach role {tap2 tap3 tap4 tap5 tap6 tap7 tap8 tap9 \
            not_zeros_98 not_zeros_76 not_zeros_54 not_zeros_32 ones_98 ones_76 ones_54 ones_32 \
            low_upper low_lower not_low_upper not_low_lower high_upper high_lower not_high_upper not_high_lower \
            bit0 bit1 bit2} {
        set signal($role) [add_net ${net_prefix}_$role]
        lappend touched_nets $signal($role)
    }
    lassign $q q0 q1 q2

    # Cells by role: master, pins, and the register bits whose middle the cell is placed at
    set plan {}
    for {set bit 2} {$bit < 10} {incr bit} {
        lappend plan tap$bit BUFx2 [list A [lindex $q $bit]] $bit
    }
    foreach pair {98 76 54 32} {
        set high_bit [string index $pair 0]
        set low_bit [string index $pair 1]
        set taps [list A $signal(tap$high_bit) B $signal(tap$low_bit)]
        lappend plan not_zeros_$pair NAND2x1 $taps [list $high_bit $low_bit]
        lappend plan ones_$pair NOR2x1 $taps [list $high_bit $low_bit]
    }
    foreach half {upper lower} pairs {{98 76} {54 32}} bits {{9 8 7 6} {5 4 3 2}} {
        lassign $pairs first second
        lappend plan low_$half NOR2x1 [list A $signal(not_zeros_$first) B $signal(not_zeros_$second)] $bits
        lappend plan not_low_$half OR2x2 [list A $signal(not_zeros_$first) B $signal(not_zeros_$second)] $bits
        lappend plan high_$half AND2x2 [list A $signal(ones_$first) B $signal(ones_$second)] $bits
        lappend plan not_high_$half NAND2x1 [list A $signal(ones_$first) B $signal(ones_$second)] $bits
    }
    lappend plan bit2 OA222x2 [list A1 $q2 A2 $signal(high_upper) B1 $q2 B2 $signal(high_lower) \
        C1 $signal(not_low_upper) C2 $signal(not_low_lower)] 2
    lappend plan bit1 OA222x2 [list A1 $q1 A2 $signal(low_upper) B1 $q1 B2 $signal(low_lower) \
        C1 $signal(not_high_upper) C2 $signal(not_high_lower)] 1
    lappend plan bit0 OA222x2 [list A1 $q0 A2 $signal(low_upper) B1 $q0 B2 $signal(low_lower) \
        C1 $signal(not_high_upper) C2 $signal(not_high_lower)] 0

    set cells {}
    foreach {role master connections bits} $plan {
        set inst [add_cell ${prefix}_$role ${master}_ASAP7_75t_SL [concat $connections [list Y $signal($role)]]]
        lappend cells $inst
        set sum_x 0
        set sum_y 0
        foreach bit $bits {
            lassign [[dict get $registers $sample $bit] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        dict set targets $inst [list [expr {$sum_x / [llength $bits]}] [expr {$sum_y / [llength $bits]}]]
    }

    # Move the functional loads of bits 2 to 0 to the new limit; the scan path stays on the register
    foreach bit {0 1 2} {
        set net [dict get $output_nets $sample $bit]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [lsearch -exact $cells $inst] >= 0 || [on_scan_path $iterm]} continue
            $iterm disconnect
            $iterm connect $signal(bit$bit)
            incr moved_loads
        }
    }

    # Place each cell in the fill nearest its registers, and each changed bit's cell midway between its
    # register and the loads it took over
    foreach bit {0 1 2} {
        set inst [lindex $cells end-$bit]
        set points [list [[dict get $registers $sample $bit] getLocation]]
        foreach iterm [$signal(bit$bit) getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [[$iterm getInst] getLocation]
            }
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point x y
            incr sum_x $x
            incr sum_y $y
        }
        dict set targets $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    foreach inst $cells {
        lassign [dict get $targets $inst] x y
        place_in_fill $inst $x $y
        lassign [$inst getLocation] x y
        puts [format "ECO: %s (%s) at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lappend new_cells {*}$cells
}
puts "ECO: sample limit of [llength $new_cells] cells, $moved_loads loads moved to it"
