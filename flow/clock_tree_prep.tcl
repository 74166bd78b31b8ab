# Clock tree preparation

set block [ord::get_db_block]

# Release the unit regions, which have served placement. The tree builder keeps every cell that joins no
# region out of them, so clock buffers would stand at the region edges, up to 120 um from their registers.
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

# Price clock wires as M5, on which the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the clock net. The tree builder would balance them with the registers, so that
# each macro is clocked a gate delay after the registers that drive it; clock_tree_repair.tcl hangs them early.
set ::sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set gate {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq {}} {
        error "clock_tree_prep: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    [$gate findITerm CLK] disconnect
    $net setSigType CLOCK
    lappend ::sram_gates [list [$inst getName] [$gate getName]]
}
puts "Clock tree: [llength $::sram_gates] SRAM clock gates taken off the clock net"
