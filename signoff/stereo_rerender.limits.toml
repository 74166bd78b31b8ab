# Stereo baseline re-rendering engine: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this is a ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Macro power for static drop, per instance
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 1.6
macro_mw.fakeram_256x64 = 0.8

# Clock: 1.1 GHz functional, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clock port
[[timing.port]]
name = ["clk"]
modes = ["func", "scan_shift"]
driver = "BUFx4_ASAP7_75t_L"

# Video in, reset and scan inputs on the west edge
[[timing.port]]
name = ["vin_*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"

# Video out and scan outputs
[[timing.port]]
name = ["vout_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.409]
load_ff = 5.0

# Graphics plane bus feedthrough
[[timing.port]]
name = ["gfx_plane_in*"]
modes = ["func"]
input_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["gfx_plane_out*"]
modes = ["func"]
output_ns = [0.0, 0.364]
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: line period of the sustained workload, all outputs correct
[[goal]]
figure = "bench_line_cycles"
max = 16296

# Pixel in to pixel out, at most four 1080p60 line periods
[[goal]]
figure = "bench_latency_cycles"
max = 65184

# Outline fixed at RTL freeze: 52% utilization of the synthesized cell and macro area,
# core 687.4 x 180.1 um, die 691.7 x 184.4 um
[[goal]]
figure = "die_area_um2"
max = 127600
