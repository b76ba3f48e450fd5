# Floorplan stage

source flow/settings.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# Lay out the die, macros and pins
source flow/$level/floorplan.tcl

# Swap in scan flops before the grid
source flow/scan_swap.tcl

# Build the power grid
source flow/$level/pdn.tcl

# Report and save
report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
