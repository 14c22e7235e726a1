# Slaney-BNR sign-off limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full load, for IR analysis
[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

# Core and APB clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Pixel input, from the abutting decoder
[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Pixel output, to the scaler
[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Throughput, latency and BIST duration
[[goal]]
figure = "bench_mb_interval_cycles"
max = 96

[[goal]]
figure = "bench_latency_cycles"
max = 336

[[goal]]
figure = "bench_bist_cycles"
max = 25000

# Outline at RTL freeze: 418.77 x 139.59 um die for 54% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 58400
max = 58460
