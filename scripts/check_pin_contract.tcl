# Pin placement from a pin contract on a floorplan

read_db $::env(LAYOUT_DB)
source $::env(PROJECT_ROOT)/flow/io_place.tcl
