# Lane partition after ECO 1, which holds the SRAM read data in scan capture
include = "signoff/imb_lane.limits.toml"
design = "designs/imb_lane_eco1.json"
patience = 3

# The patched RTL, synthesized, is the reference for equivalence
[files]
synth = "build/eco1/imb_lane/synth.v"
def = "build/eco1/imb_lane/final.def"
gds = "build/eco1/imb_lane/final.gds"

# The SRAM's own simulation model adds a fault for the memory test and follows its March C- runs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/eco1/tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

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

# Release 1.2's routed partition, changed in place
# The ECO adds one gate in each SRAM wrapper, each in the place of a fill_8 cell, and refills the
# gaps beside them. No start cell moves and the grid above the signal layers is not touched, so no
# kept item changes and the list of exceptions is empty. The goals below bound the change.
[frozen]
start = "build/imb_lane/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopVia1"]
reason = "ECO 1 adds the read-enable gate of each SRAM wrapper where a fill_8 cell stood"

# One gate in each of the four SRAM wrappers
[[goal]]
figure = "cells_added"
max = 4

# The ten nets whose pins change (four read_pending, four new enables and the two test_mode nets
# that the gates tap), and as many neighbours again that the router may move aside
[[goal]]
figure = "nets_rerouted"
max = 20
