# Timing repair after the clock tree

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# A clock net is ungated when only buffers stand between it and the clock port
proc is_ungated {net} {
    for {set level 0} {$level < 40} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [expr {$net eq [[[ord::get_db_block] findBTerm clk] getNet]}]
        }
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {![string match {BUF*} [[$cell getMaster] getName]] || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Leaf buffers of the ungated tree: each drives registers alone, and its input net is ungated
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set registers 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            if {![is_register [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} {
                set registers -1
                break
            }
            incr registers
        }
    }
    if {$registers > 0 && [is_ungated $input]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $x $y $input]
    }
}
if {![llength $leaves]} {
    error "clock_tree_repair: the tree has no ungated leaf buffer"
}

# Clock each SRAM through its gate, placed beside the macro's clock pin and fed from the net
# $::env(SRAM_CLOCK_LEVELS) stages above the nearest ungated leaf buffer. The macro is then clocked ahead of the
# registers around it, which drive its inputs, and a far pin loads no tree net with its wire.
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
set dbu [$block getDefUnits]
foreach entry $::sram_gates {
    lassign $entry name gate_name
    set macro [$block findInst $name]
    set gate [$block findInst $gate_name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] valid pin_x pin_y
    set best {}
    foreach leaf $leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set feed [lindex $best 1]
    for {set level 1} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set upper [driver_of $feed]
        if {$upper eq "NULL"} break
        set feed [[[$upper getInst] findITerm A] getNet]
    }

    # Size the gate for the macro's 25 fF clock pin and stand it 2 um outside the pin edge of the macro
    $gate swapMaster $gate_master
    set box [$macro getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 2 * $dbu - [$gate_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $feed
    $gate setDoNotTouch 1
    puts [format "Clock tree: %s through %s from %s, %d levels above a leaf %.1f um away" \
        $name $gate_name [$feed getName] $level [expr {double([lindex $best 0]) / $dbu}]]
}
global_connect

# Keep repair off the spare flip-flops now that the tree has taken them as leaves
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "Spare flip-flops kept from repair: $spare_flops"

# Read the constraints again, now with propagated clocks and port budgets from the mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLANE_BUS_BUDGET_TCL)

# Free scan_en, so that repair buffers its tree and pads the shift paths for hold. Its own paths are
# timed in scan shift mode, at 10 ns, so their setup is left out here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Repair limits, then setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Record slack and skew after the tree
set report $::env(REPORTS_DIR)/4_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts [read [set channel [open $report]]]
close $channel
