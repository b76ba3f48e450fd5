# Top level after ECO 3, with the four changed partitions
include = "signoff/imb.limits.toml"
design = "designs/imb_eco3.json"
patience = 4

# The top's RTL has not changed since release 1.2, whose synthesized netlist is the reference
[files]
synth = "build/imb/synth.v"
def = "build/eco3/imb/final.def"
gds = "build/eco3/imb/final.gds"

# The SRAM's own simulation model adds a fault for the memory test and follows its March C- runs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/eco3/tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# Ports beyond the lanes, and the lanes in shift mode, where they are held still but timed alike
# scan ports take 10 ns of the 25 ns shift cycle on each side
[[timing.port]]
name = "*"
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "imb_lane"
lef = "build/eco3/imb_lane/imb_lane.lef"
gds = "build/eco3/imb_lane/final.gds"
lib = { slow = "build/eco3/imb_lane/imb_lane_slow.lib", typical = "build/eco3/imb_lane/imb_lane_typ.lib", fast = "build/eco3/imb_lane/imb_lane_fast.lib" }
report = "build/signoff/imb_lane_eco3-full/report.json"

[[mode]]
name = "func"
sdc = ["constraints/imb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imb.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/imb.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/imb.sdc"]

# the outside reset enters the synchronizer in functional modes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset from the SoC, asserted at once and released by reset_sync"

# test mode bypasses the synchronizer, so scan drives the reset directly
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode rst_n is a scan-controlled input, held steady by the tester around capture"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL ties scan_out low"

# The supply enters at five tap pins per net, TopMetal2 stubs at the die edge, three north and two
# south, fed 1 um inside the edge where the floorplan writes them to build/imb/taps.csv

[power]
workload = "test=virus"
sources.VDD = [["TopMetal2", 451.08, 1775.60], ["TopMetal2", 1393.64, 1775.60], ["TopMetal2", 2336.20, 1775.60], ["TopMetal2", 686.72, 1.00], ["TopMetal2", 2100.56, 1.00]]
sources.VSS = [["TopMetal2", 501.08, 1775.60], ["TopMetal2", 1443.64, 1775.60], ["TopMetal2", 2386.20, 1775.60], ["TopMetal2", 736.72, 1.00], ["TopMetal2", 2150.56, 1.00]]

# Release 1.4's top, which the ECO leaves as it was
# The top's DEF is a copy of release 1.4's, and a frozen table may not start from the final layout
# itself, so it starts from release 1.4's netlist of the top. Its placement and wires are release
# 1.4's by that copy, which the ECO stage compares byte for byte.
[frozen]
start = "build/eco2/imb/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "ECO 3 changes only the partition's metal, whose pins and outline stay as released"

# No cell of the top changes
# A table that starts from a netlist gives no cell places, so sign-off measures no cells_moved here.
# The top's DEF is release 1.4's byte for byte, which the ECO's make rule compares, so no cell moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
