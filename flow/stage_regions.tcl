# Register stages along the strip

# Put each register stage of the long buses in the region about one hop from the stage before, so
# that the hops of those buses stay near 250 um. The reset tree's port and branch registers stay in the
# input region by the reset port, and each leaf goes to the region of the unit that it resets. The east
# branch therefore runs about 600 um to its leaves in one cycle, which its timing allows.
set stage_regions {
    u_census_stage.valid_stage[1]        station_1
    u_census_stage.data_stage[1]         station_1
    u_census_stage.valid_stage[2]        core
    u_census_stage.data_stage[2]         core
    u_core_schedule.*_stage[1]           station_0
    u_core_schedule.*_stage[2]           core
    u_east_schedule.*_stage[1]           station_1
    u_east_schedule.*_stage[2]           station_3
    u_event_stage.*_stage[1]             station_1
    u_event_stage.*_stage[2]             station_3
    u_view_read.u_request.*_stage[1]     station_2
    u_view_read.u_request.*_stage[2]     station_0
    u_view_read.store_*                  line_store
    u_view_read.u_return.*_stage[1]      station_1
    u_view_read.u_return.*_stage[2]      station_3
    u_reset.edge_rst_n                   input
    u_reset.west_rst_n                   input
    u_reset.core_rst_n                   input
    u_reset.east_rst_n                   input
    u_reset.input_rst_n                  input
    u_reset.line_store_rst_n             line_store
    u_reset.census_rst_n                 line_store
    u_reset.forward_rst_n                core
    u_reset.cost_store_rst_n             core
    u_reset.reverse_rst_n                core
    u_reset.check_rst_n                  core
    u_reset.reorder_rst_n                station_3
    u_reset.view_rst_n                   synthesis
    u_reset.synthesis_rst_n              synthesis
    u_reset.output_rst_n                 synthesis
}

# Add the matching registers to each region
set block [ord::get_db_block]
foreach {pattern name} $stage_regions {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        error "stage_regions: no region $name"
    }
    set glob [string map {\[ \\[ \] \\]} $pattern]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL"} continue
        set cell [string map {\\ {}} [$inst getName]]
        if {[string match "$glob*" $cell] && [[$inst getMaster] isSequential]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "stage_regions: no registers match $pattern"
    }
    puts "Stage $pattern: $members registers in region $name"
}
