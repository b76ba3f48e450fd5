# Lane partition after ECO 2, which adds spare cell groups to release 1.3
include = "signoff/imb_lane.limits.toml"
design = "designs/imb_lane_eco2.json"
patience = 3

# Release 1.3's RTL, synthesized, is the reference for equivalence, since the spares change no function
[files]
synth = "build/eco1/imb_lane/synth.v"
def = "build/eco2/imb_lane/final.def"
gds = "build/eco2/imb_lane/final.gds"

# The SRAM's own simulation model adds a fault for the memory test and follows its March C- runs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/eco2/tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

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

# Release 1.3's routed partition, changed in place
# The spares take the places of fill cells. No start cell moves and the grid above the signal
# layers is not touched. The frozen check counts every added register as a change of the clock
# tree, though each spare register's clock is tied low and no clock net reaches it.
[frozen]
start = "build/eco1/imb_lane/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_reg0"]
layers = ["TopVia1", "TopMetal1"]
reason = "ECO 2 adds 32 spare groups of 14 cells in the places of fill cells, their registers with the clock tied low"

# 32 groups of 14 cells, as planned, less the 32 registers that the frozen check counts under
# its exceptions rather than as added cells
[[goal]]
figure = "cells_added"
min = 416
max = 416

# The 96 tie nets, three a group, and as many neighbours again that the router may move aside
[[goal]]
figure = "nets_rerouted"
max = 192
