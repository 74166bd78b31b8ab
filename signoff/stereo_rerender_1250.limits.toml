# Stereo baseline re-rendering engine, 1.25 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this is a ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Macro power for static drop, per instance: the 1.1 GHz figures scaled by 1250/1100 for the same accesses per cycle
[power]
macro_mw.fakeram7_256x256 = 3.41
macro_mw.fakeram_256x128 = 1.82
macro_mw.fakeram_256x64 = 0.91

# Clock: 1.25 GHz functional, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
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

# Video in, reset and scan inputs on the west edge: 40% of the period, as at 1.1 GHz
[[timing.port]]
name = ["vin_*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"

# Video out and scan outputs: 45% of the period, as at 1.1 GHz
[[timing.port]]
name = ["vout_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.360]
load_ff = 5.0

# Graphics plane bus feedthrough: 320 ps in and 320 ps out leave 160 ps inside, the 1.1 GHz shares of the period
[[timing.port]]
name = ["gfx_plane_in*"]
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["gfx_plane_out*"]
modes = ["func"]
output_ns = [0.0, 0.320]
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: line period of the sustained workload in cycles, all outputs correct. The bench keeps the
# 1.1 GHz cadence of 16,296 cycles a line, which is tighter than the 18,518 cycles of a 1080p60 line at 1.25 GHz.
[[goal]]
figure = "bench_line_cycles"
max = 16296

# Pixel in to pixel out in cycles, at most four line periods of the bench's cadence
[[goal]]
figure = "bench_latency_cycles"
max = 65184

# The outline of release 1.0's RTL freeze, which the grade keeps: core 687.4 x 180.1 um, die 691.7 x 184.4 um
[[goal]]
figure = "die_area_um2"
max = 127600
