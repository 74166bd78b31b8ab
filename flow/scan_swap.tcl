# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Replace each flip-flop by the scan flip-flop of the same edge, drive and flavour, under the same name
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> edge drive flavour]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$replacement findITerm $pin] connect $net
        }
    }
    [$replacement findITerm SE] connect $scan_en
    incr swapped
}
puts "Scan swap: $swapped flip-flops now scan flip-flops"

# Tie the test enable of every clock gate to scan_en, so that shift clocks every register
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_en} continue
    $test_enable disconnect
    $test_enable connect $scan_en
    incr retied
}
puts "Scan swap: $retied clock gates had a constant test enable"

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
