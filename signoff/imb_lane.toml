# Lane partition, hardened once and placed four times
include = "signoff/imb_lane.limits.toml"
design = "designs/imb_lane.json"
patience = 3

[files]
synth = "build/imb_lane/synth.v"
def = "build/imb_lane/final.def"
gds = "build/imb_lane/final.gds"

# The SRAM's own simulation model adds a fault for the memory test and follows its March C- runs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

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
