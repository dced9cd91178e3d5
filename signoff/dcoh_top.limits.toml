# Margarite-DCOH top level, from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift", "wrapper"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "csr_clk"
modes = ["func", "bist"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "csr_clk"
modes = ["shift", "wrapper"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "wrck"
modes = ["func", "shift", "bist", "wrapper"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# port budgets
[[timing.port]]
name = "acc_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "h2d_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "d2h_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "mc_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.18]
output_ns = [0.0, 1.18]

# the wrapper serial port is not used while scan shifts
[[timing.port]]
name = "wsp_*"
modes = ["func", "bist", "wrapper"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput and latency, from the testbench
# The sustained run has a flip in each slice; 1% covers the bank cycles of the four bias writes.
[[goal]]
figure = "bench_requests_per_cycle"
min = 3.96

[[goal]]
figure = "bench_device_read_latency"
max = 9

# outline at RTL freeze: four slices at 53% utilization, 12 um channel, 81.6 um spine
[[goal]]
figure = "die_area_um2"
max = 67500
