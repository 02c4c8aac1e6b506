# igu_top: the specification's limits for the top level

kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 1.818

[[timing.clock]]
name = "reg_clk"
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = "csr_clk"
modes = ["func", "mbist"]
period_ns = 1.818

[[timing.clock]]
name = "csr_clk"
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["tck", "tap_tck"]
period_ns = 20.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Ports, west: bank request and response, index read port

[[timing.port]]
name = ["bank_req_*", "bank_rsp_*"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "idx_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# Ports, east: element streams into the abutting execution array

[[timing.port]]
name = "elem_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
load_ff = 4.0

# Ports, north: descriptor registers, TAP, scan

[[timing.port]]
name = "csr_*"
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "tap_*"
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput, from the testbench's FIGURE lines

[[goal]]
figure = "bench_conflict_free_elements_per_cycle"
min = 8.0

[[goal]]
figure = "bench_random_elements_per_cycle"
min = 6.0

# Outline: eight slices at their 54% outline (about 122.5 x 61.2 um) in one
# column with 10.8 um channels, the 53.9 um west column and 24.3 um north band
# of the frozen top and the 1.08 um die margin give about 181.8 x 592.0 um
# (107,600 um2), and 1% more covers the placement grid
[[goal]]
figure = "die_area_um2"
max = 108600.0
