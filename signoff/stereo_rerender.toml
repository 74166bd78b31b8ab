include = "signoff/stereo_rerender.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/stereo_rerender.v"
def = "build/flow/layout/results/asap7/stereo_rerender/base/6_final.def"
gds = "build/flow/layout/results/asap7/stereo_rerender/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flip-flop for a scan flip-flop after the floorplan and stitches the chains after global placement"

[[retimed]]
registers = ["u_forward.s0_outside"]
reason = "synthesis keeps these eight registers but names each bit by its lane (s0_outside[0] is lane 0), while the sign-off reader of the RTL counts the unpacked array from its last element (s0_outside[7] is lane 0). The register-by-register comparison then pairs each bit with another lane's. The equivalence checker proves the placed netlist equal to the RTL with registers free (make equivalence)."

[[retimed]]
registers = ["u_synthesis.fine_c[2]", "u_synthesis.fine_d[2]", "u_synthesis.tap_e[2]"]
reason = "synthesis keeps these registers but names their bits by element and bit (fine_d[2][0], tap_e[2][0][0]), while the sign-off reader of the RTL counts over the array (fine_d[2], tap_e[2][0]). The comparison does not pair the right luma fine tap and its four taps by their logic, so the tap products behind them rest on the random runs. The equivalence checker proves the placed netlist equal to the RTL with registers free (make equivalence)."

# Release 1.5 goals at 1.1 GHz: power on the sustained workload at TT (an estimate while the SRAM share rests on
# their typical-only views), the standard cells' share of it (the total less the macro power), standard cell area
# with the spares, and the margins. The layout closes at the 1.25 GHz grade, which spends area and power on speed,
# so release 1.1's 23.5 mW and 14,549 um2 give way to 24.6 mW and 15,300 um2 (release 1.0's area and 5%).
[[goal]]
figure = "power_mw"
max = 120

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 24.6

[[goal]]
figure = "cell_area_um2"
max = 15300

# Setup at SS in func at least 40 ps, and hold at FF no worse than release 1.1's (run 22, 7.565 ps)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007565

# Release 1.5, like 1.3 and 1.4, keeps release 1.1's ports, pin shapes, pin order and outline. The start is release 1.1's routed
# layout, rebuilt from its commit by make release11-layout, from which the pin contract was written.
[frozen]
start = "build/release11/build/flow/layout/results/asap7/stereo_rerender/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Bench faults: each breaks the output codes of release 1.3, which the bench's range check and comparison
# must reject
[[fault]]
patch = "tests/faults/filler_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pass_through_unlimited.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/samples_full_range.patch"
fails = "bench"
