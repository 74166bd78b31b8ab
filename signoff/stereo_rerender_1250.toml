include = "signoff/stereo_rerender_1250.limits.toml"
design = "designs/stereo_rerender_1250.json"

[files]
synth = "build/flow/synth/stereo_rerender.v"
def = "build/flow/layout/results/asap7/stereo_rerender/base/6_final.def"
gds = "build/flow/layout/results/asap7/stereo_rerender/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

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

# Release 1.5 goals at 1.25 GHz: power on the sustained workload at TT, at most 120 mW, of which at most 28.0 mW
# in the standard cells (release 1.4's 23.12 mW at 1.1 GHz scaled to 1.25 GHz is 26.3 mW), and standard cell
# area with the spares, the same layout as at 1.1 GHz
[[goal]]
figure = "power_mw"
max = 120

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.0

[[goal]]
figure = "cell_area_um2"
max = 15300

# Release 1.5, like 1.3 and 1.4, keeps release 1.1's ports, pin shapes, pin order and outline. The start is release 1.1's routed
# layout, rebuilt from its commit by make release11-layout, from which the pin contract was written.
[frozen]
start = "build/release11/build/flow/layout/results/asap7/stereo_rerender/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
