# Release 1.4 ECO on spare cells

set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

# Load both corners, the start database and the constraints
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach flavour {L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_*.lib.gz] {
                read_liberty -corner $corner $lib
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
    }
    foreach name {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$name.lib
    }
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PROJECT_ROOT)/flow/plane_bus_budget.tcl
source $platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Find a cell by its name as the netlist prints it
set cells_by_name [dict create]
foreach inst [$block getInsts] {
    dict set cells_by_name [string map {\\ {}} [$inst getName]] $inst
}
proc cell {name} {
    global cells_by_name
    if {![dict exists $cells_by_name $name]} {
        error "short_row: no cell $name"
    }
    return [dict get $cells_by_name $name]
}

proc pin_net {name pin} {
    set iterm [[cell $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "short_row: $name has no net on $pin"
    }
    return [$iterm getNet]
}

# Registers of the view side that the change reads and writes
set late_flop {u_view_disparity.late$_DFFE_PP_}
proc width_flop {bit} {
    return "u_view_disparity.width_last\[$bit\]\$_DFFE_PP_"
}

# Time the late register's input and the design
proc late_slack {label} {
    global late_flop
    set data [get_pins -of_objects [get_cells [list $late_flop]] -filter "lib_pin_name == D"]
    if {[llength $data] != 1} {
        error "short_row: found [llength $data] data pins on the late register"
    }
    set setup [get_property [find_timing_paths -to $data -path_delay max -corner slow] slack]
    set hold [get_property [find_timing_paths -to $data -path_delay min -corner fast] slack]
    set design_setup [get_property [find_timing_paths -path_delay max -corner slow] slack]
    set design_hold [get_property [find_timing_paths -path_delay min -corner fast] slack]
    set ::late_setup $setup
    set ::late_hold $hold
    set ::design_setup $design_setup
    set ::design_hold $design_hold
    set widths [get_pins -of_objects [get_cells {u_view_disparity.width_last*}] -filter "lib_pin_name == D"]
    set width_setup [get_property [find_timing_paths -to $widths -path_delay max -corner slow] slack]
    puts [format "ECO: %s, into the width registers setup %.1f ps at SS" $label $width_setup]
    puts [format "ECO: %s, into the late register setup %.1f ps at SS and hold %.1f ps at FF; design setup %.1f ps at SS, hold %.1f ps at FF" \
        $label $setup $hold $design_setup $design_hold]
}
late_slack "before"
set start_design_setup $::design_setup
set start_design_hold $::design_hold

# Nets of the cone, each by query on the start netlist. Bits 4, 6 and 8 of the next width reach their
# flops through a small inverter, which the extra wire would slow, so the cone takes the inverter's input.
set nets [dict create late_data [pin_net $late_flop D]]
for {set bit 1} {$bit <= 10} {incr bit} {
    dict set nets next$bit [pin_net [width_flop $bit] D]
    dict set nets last_n$bit [pin_net [width_flop $bit] QN]
}
foreach bit {4 6 8} {
    set driver NULL
    foreach iterm [[dict get $nets next$bit] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match INV* [[$driver getMaster] getName]]} {
        error "short_row: bit $bit of the next width is not driven by an inverter"
    }
    dict set nets next_n$bit [[$driver findITerm A] getNet]
    dict unset nets next$bit
}
set start_nets [dict values $nets]

# The cone, cell by cell: spare group, cell, output net, then input pins and their nets.
# The flops give QN, so bit i of the width is equal when next_i differs from last_ni, an XOR.
# A group has one XOR2, so every other bit takes the AO22 with two inverters, as XOR or XNOR.
# Bit 0 is not compared, since last indices that differ in bit 0 alone give rows of as many words.
set cone {
    reorder_0 inv_0   last1      {A last_n1}
    reorder_0 xor2    differ1    {A next1 B last1}
    output_0  xor2    equal2     {A next2 B last_n2}
    output_0  inv_0   next_n3    {A next3}
    output_0  inv_1   last3      {A last_n3}
    output_0  ao22    equal3     {A1 next3 A2 last3 B1 next_n3 B2 last_n3}
    output_0  nand2_0 differ23   {A equal2 B equal3}
    output_0  nor2_0  equal1to3  {A differ1 B differ23}
    output_1  xor2    equal5     {A next5 B last_n5}
    output_1  inv_0   next4      {A next_n4}
    output_1  inv_1   last4      {A last_n4}
    output_1  ao22    equal4     {A1 next_n4 A2 last_n4 B1 next4 B2 last4}
    output_1  nand2_0 differ45   {A equal4 B equal5}
    output_2  xor2    equal7     {A next7 B last_n7}
    output_2  inv_0   next6      {A next_n6}
    output_2  inv_1   last6      {A last_n6}
    output_2  ao22    equal6     {A1 next_n6 A2 last_n6 B1 next6 B2 last6}
    output_2  nand2_0 differ67   {A equal6 B equal7}
    output_1  nor2_0  equal4to7  {A differ45 B differ67}
    output_1  nand2_1 differ1to7 {A equal1to3 B equal4to7}
    output_3  xor2    equal9     {A next9 B last_n9}
    output_3  inv_0   next8      {A next_n8}
    output_3  inv_1   last8      {A last_n8}
    output_3  ao22    equal8     {A1 next_n8 A2 last_n8 B1 next8 B2 last8}
    output_3  nand2_0 differ89   {A equal8 B equal9}
    reorder_0 nor2_0  full_low   {A last_n7 B last_n8}
    reorder_0 nor2_1  full_high  {A last_n9 B last_n10}
    reorder_0 nand2_1 last_real  {A full_low B full_high}
    output_4  xor2    equal10    {A next10 B last_n10}
    output_4  nor2_0  equal1to9  {A differ1to7 B differ89}
    output_4  nand2_0 differ     {A equal1to9 B equal10}
    output_4  ao21    late_guard {A1 differ A2 last_real B late_data}
    output_4  buf_0   late_next  {A late_guard}
}

# Make the cone's new nets
foreach {group name output inputs} $cone {
    if {[dict exists $nets $output]} {
        error "short_row: net $output is driven twice"
    }
    dict set nets $output [odb::dbNet_create $block eco_short_row_$output]
}

# Take each spare off its tie net and join it to the cone
set used_cells {}
set tie_nets {}
foreach {group name output inputs} $cone {
    set inst [cell spare_${group}_$name]
    if {[lsearch -exact $used_cells $inst] >= 0} {
        error "short_row: spare_${group}_$name is used twice"
    }
    lappend used_cells $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                error "short_row: output $pin of spare_${group}_$name is not free"
            }
            $iterm connect [dict get $nets $output]
            continue
        }
        if {![dict exists $inputs $pin]} {
            error "short_row: no net for input $pin of spare_${group}_$name"
        }
        set tie [$iterm getNet]
        if {$tie eq "NULL" || [$tie getName] ne "spare_${group}_low"} {
            error "short_row: input $pin of spare_${group}_$name is not on its tie net"
        }
        if {[lsearch -exact $tie_nets $tie] < 0} {
            lappend tie_nets $tie
        }
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect [dict get $nets [dict get $inputs $pin]]
    }
    $inst setDoNotTouch 1
}
foreach tie $tie_nets {
    $tie setDoNotTouch 1
}

# Feed the late register from the cone
set late_data [[cell $late_flop] findITerm D]
$late_data disconnect
$late_data connect [dict get $nets late_next]
puts "ECO: [llength $used_cells] spare cells in [llength [lsort -unique [lmap {group name output inputs} $cone {set group}]]] groups drive the late register"

# Route the changed nets: new nets, nets with new loads and the tie nets that lost pins
proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set touched_nets [lsort -unique [concat [dict values $nets] $tie_nets]]
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(PROJECT_ROOT)/flow/global_route_prep.tcl
global_route -start_incremental
destroy_wires $touched_nets
puts "ECO: routing [llength $touched_nets] nets again"
global_route -end_incremental

# Route in detail; a net that the router leaves with a violation loses its wires and is routed again
proc route_until_clean {report} {
    global touched_nets
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
        set violated {}
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[regexp {srcs:.*net:(\S+)} $line -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [lsearch -exact $violated $net] < 0} {
                    lappend violated $net
                }
            }
        }
        close $channel
        puts "ECO: detailed route round $round leaves violations on [llength $violated] nets"
        if {![llength $violated]} {
            return
        }
        global_route -start_incremental
        destroy_wires $violated
        global_route -end_incremental
        lappend touched_nets {*}$violated
    }
    error "short_row: the router left violations after three rounds, see $report"
}
route_until_clean $reports/eco_route_drc.rpt

# Extract the routed layout from its DEF, as sign-off does, and time both corners on it
proc extract_and_time {name label} {
    global results reports
    set def $results/$name.def
    set spef $results/$name.spef
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec $::env(EXTRACT_TOOL) -no_init -no_splash -exit $::env(EXTRACT_TCL) > $reports/$name.extract.log 2>@1} message]} {
        error "short_row: extraction failed ($message), see $reports/$name.extract.log"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    late_slack $label
    global late_flop
    set data [get_pins -of_objects [get_cells [list $late_flop]] -filter "lib_pin_name == D"]
    report_checks -to $data -path_delay max -corner slow -fields {fanout cap slew} -digits 1 > $reports/$name.timing.rpt
    report_checks -to $data -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $reports/$name.timing.rpt
    report_checks -path_delay max -corner slow -digits 1 >> $reports/$name.timing.rpt
    report_checks -path_delay min -corner fast -digits 1 >> $reports/$name.timing.rpt
}
extract_and_time eco_routed "after routing"

# Stop on a cone that misses the release's margins, or that takes more than 1 ps from the design's slack
if {$::design_setup < $start_design_setup - 1.0 || $::design_hold < $start_design_hold - 1.0} {
    error "short_row: the design's slack fell from $start_design_setup and $start_design_hold ps to $::design_setup and $::design_hold ps"
}
if {$::late_setup < $::env(ECO_SETUP_MARGIN) || $::late_hold < $::env(ECO_HOLD_MARGIN)} {
    error "short_row: the late register misses its margins ($::late_setup ps setup, $::late_hold ps hold)"
}
write_db $results/5_route.odb

# List what the ECO changed
set channel [open $reports/eco_changes.txt w]
foreach inst $used_cells {
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    lassign [$inst getLocation] x y
    puts $channel [format "used %s %s %.3f %.3f drives %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$net getName]]
}
foreach net [lsort -unique $touched_nets] {
    puts $channel "rerouted [$net getName]"
}
close $channel
puts "ECO: [llength $used_cells] spare cells used, [llength [lsort -unique $touched_nets]] nets routed again; list in $reports/eco_changes.txt"
