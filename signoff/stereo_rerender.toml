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
registers = ["u_forward.*"]
reason = "synthesis shares the forward path's stage-0 registers and cost slots (s0_centre, s0_outside, g_slot[*].slot_cost), which the register-by-register comparison cannot pair; the equivalence checker proves the placed netlist equal to the RTL with registers free (make equivalence)"
