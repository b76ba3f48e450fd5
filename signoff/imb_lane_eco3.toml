# Lane partition after ECO 3, a metal-only change of release 1.4
include = "signoff/imb_lane.limits.toml"
design = "designs/imb_lane_eco3.json"
patience = 3

# Release 1.5's RTL, synthesized, is the reference for equivalence
[files]
synth = "build/eco3/imb_lane/synth.v"
def = "build/eco3/imb_lane/final.def"
gds = "build/eco3/imb_lane/final.gds"

# The SRAM's own simulation model adds a fault for the memory test and follows its March C- runs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/eco3/tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# Port budgets, derived from the top's in 2.8 ns and out 2.5 ns and its wiring
# lane inputs: the top's 2.8 ns and 0.4 ns through the west buffer strip
[[timing.port]]
name = "in_*"
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# feeds the top's root clock gate, which sits about 1.2 ns ahead of the top's registers
[[timing.port]]
name = "cfg_req_valid"
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift at 40 MHz: the top's 10 ns and 4 ns of route from the south edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port meets a top register or comes from one
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/imb_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imb_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/imb_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/imb_lane.sdc"]

# scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL ties scan_out low"


[power]
workload = "test=virus"

# Release 1.4's routed partition, changed in its metal alone
# The new logic is built from spare cells that release 1.4 placed. No cell is added, removed, moved
# or resized, the fill stays, and the grid above the signal layers is not touched.
[frozen]
start = "build/eco2/imb_lane/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "ECO 3 reconnects nine spare cells of release 1.4 and redraws only metal and vias"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 23 nets whose pins change (9 new, the register's output, the four old enables and 9 tie nets),
# and as many again that the router may move aside
[[goal]]
figure = "nets_rerouted"
max = 46
