# Thimbleweed-IMB lane partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 24,000 cells, doubled for synthesis spread
cells = 48000

[limits]
# the partition's share of the 1.6% at power-virus power
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline fixed at RTL freeze: 2,573.28 x 438.48 um at 62% with the SRAMs
[[goal]]
figure = "die_area_um2"
max = 1128400
