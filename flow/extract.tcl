# Extraction of a routed DEF

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Set cut resistance in ohms, from the platform's values in kilohms
set tech [ord::get_db_tech]
set channel [open $::env(EXTRACT_RC_TCL)]
set cuts 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {!$cuts} {
    error "extract: no via resistance in $::env(EXTRACT_RC_TCL)"
}

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: [llength [[ord::get_db_block] getNets]] nets, $cuts via resistances, written to $::env(EXTRACT_SPEF)"
