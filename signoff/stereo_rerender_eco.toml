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
reason = "synthesis keeps these eight registers but names each bit by its lane (s0_outside[0] is lane 0), while the sign-off reader of the RTL counts the unpacked array from its last element (s0_outside[7] is lane 0). The register-by-register comparison then pairs each bit with another lane's. The equivalence checker proves the placed netlist equal to the RTL with registers free (make equivalence)."

[[retimed]]
registers = ["u_synthesis.fine_c[2]", "u_synthesis.fine_d[2]", "u_synthesis.tap_e[2]"]
reason = "synthesis keeps these registers but names their bits by element and bit (fine_d[2][0], tap_e[2][0][0]), while the sign-off reader of the RTL counts over the array (fine_d[2], tap_e[2][0]). The comparison does not pair the right luma fine tap and its four taps by their logic, so the tap products behind them rest on the random runs. The equivalence checker proves the placed netlist equal to the RTL with registers free (make equivalence)."

# Release 1.1 goals, held in release 1.3: power on the sustained workload at TT (an estimate while the SRAM
# share rests on their typical-only views), the standard cells' share of it (the total less the macro power),
# and standard cell area, spare cells included, no larger than release 1.0's 14,549 um2
# The ECO starts from release 1.3's routed layout and changes only its wiring: the spare cells stay where
# they were placed, and every cell and fill cell keeps its place and master
[frozen]
start = "build/flow/layout/results/asap7/stereo_rerender/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# The ECO's bounds, from the ECO document (Routing): no cell added, removed, moved or resized, and the cone's
# 60 nets with a third as many again that the router may move
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

# Release 1.3's goals: power on the sustained workload at TT, an estimate while the SRAM share rests on their
# typical-only views, the standard cells' share of it, standard cell area with the spares, and the margins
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

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007565
