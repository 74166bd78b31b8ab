# Timing session at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(LAYOUT_DB)

# Pick the corner, slow unless TIMING_CORNER names the fast one
set timing_corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
if {![dict exists {slow SS fast FF} $timing_corner]} {
    error "timing_setup: TIMING_CORNER must be slow or fast, not $timing_corner"
}
set process [dict get {slow SS fast FF} $timing_corner]

# Load the corner's views of both flavours and the SRAMs
foreach flavour {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_*.lib.gz] {
            read_liberty $lib
        }
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
}
foreach name {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$name.lib
}

# Take the extracted parasitics of a routed design, or estimate them from the placement.
# The SPEF goes in before the constraints, because a load set earlier is timed wrongly once it is read.
set routed [expr {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""}]
if {$routed} {
    if {![file exists $::env(LAYOUT_SPEF)]} {
        error "timing_setup: parasitics file $::env(LAYOUT_SPEF) is missing"
    }
    read_spef $::env(LAYOUT_SPEF)
    set parasitics "extracted ($::env(LAYOUT_SPEF))"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# Propagate the clock once a tree is built, as the constraints expect
set clock_tree_built [expr {$routed || ([info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT))}]
# Read the grade's functional constraints
if {![info exists ::env(TIMING_SDC)] || ![file exists $::env(TIMING_SDC)]} {
    error "timing_setup: TIMING_SDC must name the grade's functional constraints"
}
read_sdc $::env(TIMING_SDC)
set ::env(PLANE_BUS_SDC) $::env(TIMING_SDC)
source $::env(PROJECT_ROOT)/flow/plane_bus_budget.tcl
puts "Timing: $::env(LAYOUT_DB) at $process, parasitics $parasitics, clock [expr {$clock_tree_built ? "propagated" : "ideal"}]"
