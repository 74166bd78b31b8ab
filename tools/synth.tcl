# Synthesis script

# Take the inputs from the make include
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)
set sdc $::env(SYNTH_SDC)
set platform $::env(PLATFORM_DIR)

# Read the slow corner: LVT first for the time and load units, then SLVT, then the SRAMs
set libs {}
foreach flavour {L SL} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
        lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}${flavour}VT_SS_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib]
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Bar cells without a scan twin, the scan cells themselves, latches and the thin cells the router avoids
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* ICG*_SL *x1p*_ASAP7* *xp*_ASAP7*}

# Read the design
read_rtl -top $top {*}$sources

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register groups that share an enable, but not the census request registers, whose enable is on
# in 96% of cycles of the sustained workload, so that their gate costs more power than it saves
set_clock_gating -cells ICGx1_ASAP7_75t_L -except {u_census/census_rd_word u_census/request_row}

# Optimize across the units but name every cell after its unit, so that the floorplan can hold units to regions
set_keep_hierarchy -all -across

# Drive a feedthrough port from a strong buffer, which the floorplan places at the north edge
set_port_buffer BUFx12f_ASAP7_75t_L

# Set the threads and read the constraints
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $sdc

# Build, keeping the inner stages and hints for the equivalence check
file mkdir $out/stages $out/hints
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$top.v
write_reference $out/reference.v

# Write the reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
