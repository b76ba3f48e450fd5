# Thimbleweed-IMB top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 21,000 cells of the top's own, doubled for synthesis spread
cells = 42000

[limits]
# 2% (24 mV) at 1.25 times power-virus power is 1.6% at its power, less the partition's 0.4%
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = "in_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

# 16 channels at 40 MSps
[[goal]]
figure = "bench_throughput_msps"
min = 640

# equal on every channel
[[goal]]
figure = "bench_latency_cycles"
min = 800
max = 800

# outline fixed at RTL freeze: 2,837.28 x 1,776.60 um puts the top at 66% of the core less the
# partition column, with the partitions at 62% and the die at 1.6:1 to within 0.2%
[[goal]]
figure = "die_area_um2"
max = 5042000
