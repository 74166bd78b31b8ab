include = "signoff/stereo_rerender.limits.toml"
name = "stereo_rerender_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/stereo_rerender.v"
def = "build/flow/layout/results/asap7/stereo_rerender/eco/6_final.def"
gds = "build/flow/layout/results/asap7/stereo_rerender/eco/6_final.gds"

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
reason = "synthesis keeps these eight registers but names each bit by its lane (s0_outside[0] is lane 0), while the sign-off reader of the RTL counts the unpacked array from its last element (s0_outside[7] is lane 0). The register-by-register comparison then pairs each bit with another lane's. The equivalence checker proves the placed netlist of release 1.1 equal to its RTL with registers free (make equivalence)."

[[retimed]]
registers = ["u_synthesis.fine_c[2]", "u_synthesis.fine_d[2]", "u_synthesis.tap_e[2]"]
reason = "synthesis keeps these registers but names their bits by element and bit (fine_d[2][0], tap_e[2][0][0]), while the sign-off reader of the RTL counts over the array (fine_d[2], tap_e[2][0]). The comparison does not pair the right luma fine tap and its four taps by their logic, so the tap products behind them rest on the random runs. The equivalence checker proves the placed netlist of release 1.1 equal to its RTL with registers free (make equivalence)."

# The ECO starts from release 1.1's routed layout and keeps its ports, pins, outline, clock tree and placement.
# Logic and netlist change, because the new limit adds cells and moves the data pins of the changed register bits.
[frozen]
start = "build/flow/layout/results/asap7/stereo_rerender/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's bounds, from doc/eco.rst: no start cell moved, removed or resized, the 108 cells of the new limit and
# the 60 input buffers, and their 268 nets with up to a third as many again that the router moves or routes anew
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 168

[[goal]]
figure = "nets_rerouted"
max = 357

# Release 1.1's goals: power on the sustained workload at TT, an estimate while the SRAM share rests on their
# typical-only views, the standard cells' share of it (the total less the macro power), and standard cell area
# no larger than release 1.0's
[[goal]]
figure = "power_mw"
max = 120

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 23.5

[[goal]]
figure = "cell_area_um2"
max = 14549
