# Netlist with one flop cut out of scan chain 5

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Take two neighbouring flops from the middle of the chain
set order_file [open $::env(CHAIN_ORDER)]
set flops {}
foreach line [split [read $order_file] "\n"] {
    if {[lindex $line 0] eq "5"} {
        lappend flops [lindex $line 1]
    }
}
close $order_file
set middle [expr {[llength $flops] / 2}]
set previous [$block findInst [lindex $flops [expr {$middle - 1}]]]
set skipped [$block findInst [lindex $flops $middle]]
if {$previous eq "NULL" || $skipped eq "NULL"} {
    error "scan_broken_chain: chain 5 is not in the chain order"
}

# Find the scan inputs that a flop's output reaches, through the buffers and delay cells of hold repair
proc scan_inputs {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {$depth < 20 && [regexp {^(BUF|HB)} [$master getName]]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[scan_inputs $next [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Feed the skipped flop's successors from the flop before it
set skipped_output [[$skipped findITerm QN] getNet]
set previous_output [[$previous findITerm QN] getNet]
set moved 0
foreach iterm [scan_inputs $skipped_output 0] {
    $iterm disconnect
    $iterm connect $previous_output
    puts "scan_broken_chain: [[$iterm getInst] getName] now follows [$previous getName], skipping [$skipped getName]"
    incr moved
}
if {$moved == 0} {
    error "scan_broken_chain: no scan input sits on the output of [$skipped getName]"
}

# Write the broken netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
