# Lane partition after ECO 4, decap cells in the fill of release 1.5
include = "signoff/imb_lane.limits.toml"
design = "designs/imb_lane_eco4.json"
patience = 3

# Release 1.5's RTL, synthesized, is the reference for equivalence
[files]
synth = "build/eco3/imb_lane/synth.v"
def = "build/eco4/imb_lane/final.def"
gds = "build/eco4/imb_lane/final.gds"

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

# Release 1.5's routed partition, with decap cells in the places of fill cells
# No logic cell is added, moved or resized, no net is routed again, and the grid above the signal
# layers is not touched.
# The frozen check counts neither fill nor decap cells, both spacers in the library, so the goals
# below hold the logic cells and signal nets alone. base_layers is left out, because it counts each
# exchanged fill cell and each decap as a change.
[frozen]
start = "build/eco3/imb_lane/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "ECO 4 puts decap cells where release 1.5 had fill cells and routes no net"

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

[[goal]]
figure = "nets_rerouted"
max = 0

# The scan ports' SDC budget set back below the derived 14 ns
[[fault]]
patch = "tests/cases/lane_scan_budget.patch"
fails = "sdc"
