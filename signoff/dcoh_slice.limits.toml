# Margarite-DCOH slice partition, from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.2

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
name = "wrck"
modes = ["func", "shift", "bist", "wrapper"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: 53% utilization of the routed cell and macro area, 107.1 um square
[[goal]]
figure = "die_area_um2"
max = 11500
