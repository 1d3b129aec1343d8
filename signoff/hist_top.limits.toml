# Histogrammer top-level limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 16,000 cells of the top's own logic
cells = 32000

# 2% at 1.25 times the workload's power is 1.6% at its own power,
# shared as 0.6% in the partition and 1.0% in the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# port budgets, as the outside share of the delay's clock period
[[timing.port]]
name = ["tdc_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["readout_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["fire_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drive and load of every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_bank_updates_per_cycle"
min = 1.0

[[goal]]
figure = "bench_readout_cycles"
max = 4096

[[goal]]
figure = "bench_bist_cycles"
max = 14999

# outline, SRAMs included, from the RTL freeze on
[[goal]]
figure = "die_area_um2"
max = 7000000
