# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set top $::env(VIEW_TOP)
set folder $::env(VIEWS_DIR)

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)

# Read the final extraction
read_spef $::env(VIEW_SPEF)

# Read the constraints, without driving cells, with the tree built, and the parasitics again after the loads
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Write the timing model; the tree's own latency goes into its arcs, the source latency does not
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $folder/${top}_$corner.lib
puts "Views: wrote ${top}_$corner.lib"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$top.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $folder/$top.v
    puts "Views: wrote $top.lef and $top.v"
}
