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

# Take the SRAM clock pins off the clock net. The tree builder would put them on a macro tree of their own,
# clocked far from the registers that drive them; clock_tree_repair.tcl hangs them on the register tree.
set ::sram_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm clk] disconnect
    lappend ::sram_macros [$inst getName]
}
puts "Clock tree: [llength $::sram_macros] SRAM clock pins taken off the clock net"
