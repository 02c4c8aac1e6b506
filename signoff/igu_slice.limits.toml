# igu_slice: the specification's limits for the slice partition

kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Outline at 54% utilization: cells, taps and macros of the frozen slice
# (about 3,837 um2) over a 7,105 um2 core, with the 1.08 um die margin, in a
# 2:1 die of about 122.5 x 61.2 um
[[goal]]
figure = "die_area_um2"
max = 7500.0
