# Top level after ECO 4, decap cells in its own fill and in the four partitions
include = "signoff/imb.limits.toml"
design = "designs/imb_eco4.json"
patience = 4

# The partition's sign-off run whose report gives its power; the landing checks pass lane_run=power
[vars]
lane_run = "full"

# The top's RTL has not changed since release 1.2, whose synthesized netlist is the reference
[files]
synth = "build/imb/synth.v"
def = "build/eco4/imb/final.def"
gds = "build/eco4/imb/final.gds"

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
lef = "build/eco4/imb_lane/imb_lane.lef"
gds = "build/eco4/imb_lane/final.gds"
lib = { slow = "build/eco4/imb_lane/imb_lane_slow.lib", typical = "build/eco4/imb_lane/imb_lane_typ.lib", fast = "build/eco4/imb_lane/imb_lane_fast.lib" }
report = "build/signoff/imb_lane_eco4-$lane_run/report.json"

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

# Release 1.5's top, with decap cells in the places of fill cells
# The partitions' abstract and pins stay release 1.5's, so the top's placement, pins and wiring are
# compared with release 1.4's top, which release 1.5 kept.
# The frozen check counts neither fill nor decap cells, both spacers in the library, so the goals
# below hold the logic cells and signal nets alone. base_layers is left out, because it counts each
# exchanged fill cell and each decap as a change.
[frozen]
start = "build/eco2/imb/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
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
