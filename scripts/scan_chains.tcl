# Scan chain list and netlist for the shift simulation

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set chains 16
puts "Scan chains: reading $::env(LAYOUT_DB)"

# Follow a net through buffers and inverters to every scan input and scan output it reaches. Each result
# is a list of kind (flop or port), object and inversions.
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[scan_loads [[$inst getFirstOutput] getNet] $inversions]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            # The repair can put a clock inverter (CKINVDC) on a shared scan net, as on chain 13 of release 1.6
            lappend found {*}[scan_loads [[$inst getFirstOutput] getNet] [expr {$inversions + 1}]]
        }
    }
    return $found
}

# Walk each chain from its scan input to its scan output
set list_file [open $::env(CHAIN_LIST) w]
set order_file [open $::env(CHAIN_ORDER) w]
set stitched [dict create]
set lengths {}
set errors 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        puts "Scan chains: ERROR scan_in\[$chain\] is missing or unconnected"
        incr errors
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set inversions 0
    set flops {}
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            puts "Scan chains: ERROR chain $chain after $length flops reaches [llength $loads] scan inputs or outputs, not one"
            incr errors
            break
        }
        lassign [lindex $loads 0] kind object path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        set name [$object getName]
        if {[dict exists $stitched $name]} {
            puts "Scan chains: ERROR chain $chain runs into $name, which is already in chain [dict get $stitched $name]"
            incr errors
            break
        }
        dict set stitched $name $chain
        lappend flops $name
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "Scan chains: ERROR chain $chain ends at $name, whose QN is unconnected"
            incr errors
            break
        }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        puts "Scan chains: ERROR chain $chain ends at $end"
        incr errors
    }
    puts $list_file "$chain $length [expr {$inversions % 2}]"
    foreach flop $flops {
        puts $order_file "$chain $flop"
    }
    lappend lengths $length
    puts "Scan chains: chain $chain has $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $list_file
close $order_file

# Count the scan flops that no chain reaches
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set total [dict size $stitched]
if {$total != $scan_flops} {
    puts "Scan chains: ERROR [expr {$scan_flops - $total}] of $scan_flops scan flops are in no chain"
    incr errors
}

# Compare with the summary that the stitch step printed
set stitch_log [open $::env(STITCH_LOG)]
set summary ""
foreach line [split [read $stitch_log] "\n"] {
    if {[regexp {^Scan stitch: (\d+) flip-flops in (\d+) chains of (\d+) to (\d+)} $line -> logged_total logged_chains logged_min logged_max]} {
        set summary [list $logged_total $logged_chains $logged_min $logged_max]
    }
}
close $stitch_log
set traced [list $total [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
if {$summary eq ""} {
    puts "Scan chains: ERROR no stitch summary in $::env(STITCH_LOG)"
    incr errors
} elseif {$summary ne $traced} {
    puts "Scan chains: ERROR the stitch step logged {flops chains shortest longest} = {$summary}, the layout has {$traced}"
    incr errors
} else {
    puts "Scan chains: $total flops in [llength $lengths] chains of [lindex $traced 2] to [lindex $traced 3], as the stitch step logged"
}

# Write the netlist with its scan ports and without the cells that have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "Scan chains: netlist in $::env(NETLIST_OUT)"

# Fail on any error
if {$errors > 0} {
    puts "Scan chains: $errors errors"
    exit 1
}
