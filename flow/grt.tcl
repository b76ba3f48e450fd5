# Global route stage

source flow/settings.tcl

# Read the design with its clock tree at the slow and fast corners
read_repair_libraries
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_use
file mkdir $build/reports

# Place the level's own cells for routing
if {[file exists flow/$level/grt.tcl]} {
  source flow/$level/grt.tcl
}

# Route globally, with capacity held back on the lower layers for the detailed router
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
puts "Global route, before repair:"
report_worst_slack -max
report_tns
report_worst_slack -min

# Balance the level's own registers to its partitions' registers, then repair setup and hold on the
# global routes and route the changes
global_route -start_incremental
if {[file exists flow/$level/clock_balance.tcl]} {
  source flow/$level/clock_balance.tcl
}
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[file exists flow/$level/port_hold.tcl]} {
  source flow/$level/port_hold.tcl
}
if {[file exists flow/$level/input_strip.tcl]} {
  source flow/$level/input_strip.tcl
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Protect gates from long wires with diodes, and route the diodes in
# The port nets are held from timing repair, and the diode repair passes over held nets, so they
# are freed for it and held again after.
set port_nets [held_port_nets]
foreach name $port_nets {
  unset_dont_touch [get_nets $name]
}
repair_antennas $antenna_diode
foreach name $port_nets {
  set_dont_touch [get_nets $name]
}
check_antennas -report_file $build/reports/grt_antennas.rpt
check_placement

# Report area and both corners' slack of the merged modes
report_design_area
puts "Setup and hold after repair on global routes, both corners:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/grt_electrical.rpt

write_db $build/grt.odb
