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

# Build the reset and scan enable trees by plan
# Repair strings chains of small buffers on these nets of five thousand loads, 19 levels deep on the
# partition's scan enable, so each is stripped and built as a balanced tree by place. At the top the
# tree of the synchronized reset starts at the net that reaches the partitions' rst_n pins.
source flow/fanout_tree.tcl
set block [ord::get_db_block]
set tree_pins [dict create scan_en [[$block findBTerm scan_en] getNet]]
if {$level eq $lane_master} {
  dict set tree_pins reset [[$block findBTerm rst_n] getNet]
} else {
  dict set tree_pins reset [[[$block findInst u_lane0] findITerm rst_n] getNet]
}
set tree_roots [dict create]
dict for {name pin_net} $tree_pins {
  set root [tree_root_net $pin_net]
  puts "Took [strip_buffers $root] buffers out of the former tree of $name"
  build_fanout_tree $root $name
  dict set tree_roots $name [$root getName]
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
dict for {name net_name} $tree_roots {
  report_tree_depth $name [$block findNet $net_name]
}

write_db $build/cts.odb
write_def $build/cts.def
