# Clock tree stage

source flow/settings.tcl

# Read the placed design at the slow and fast corners
read_repair_libraries
read_db $build/place.odb
read_sdc $::env(SDC)
set_layer_use
file mkdir $build/reports

# Take the tool layer's own tree options
set tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
}

# Build the tree from the clock root cells placed beside the clk pin
# A leaf drives at most eight sinks, since the kit's fanout limit of 8 holds on clock nets too.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size 8 {*}$tree_options
report_cts -out_file $build/reports/cts_tree.rpt

# Read the constraints again, so that the port delays follow the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
puts "Clock tree built, before repair:"
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Build the reset and scan enable trees again
# Repair strings chains of small buffers on these nets of five thousand loads, and the reset's
# recovery paths then ran 0.3 ns later than with a tree built afresh.
foreach port {rst_n scan_en} {
  remove_port_tree $port
}
repair_design
estimate_parasitics -placement

# Repair setup, then hold with a margin at both corners, and legalize
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Report the tree, area and both corners' slack of the merged modes
report_design_area
report_clock_latency
report_clock_skew
report_clock_skew -hold
puts "Setup and hold after repair, both corners:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/cts_electrical.rpt

write_db $build/cts.odb
write_def $build/cts.def
