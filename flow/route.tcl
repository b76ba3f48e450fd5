# Detailed route stage

source flow/settings.tcl

# Read the globally routed design
read_repair_libraries
read_db $build/grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_use
file mkdir $build/reports

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -droute_end_iter 64

# Repair timing on the extracted wires with the tool layer's own step
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
  source $::env(ROUTED_REPAIR_HOOK)
}

# Fill the rows with filler cells alone
# The fillers hold nothing but the rails, so they go in after routing and its repair. Decap cells
# are left out here, and ECO 4 puts them into the routed layouts where no routed Metal1 comes near
# their fingers (record Decap cells on the routed layouts).
filler_placement $filler_cells
global_connect
check_placement
check_antennas -report_file $build/reports/route_antennas.rpt

# Add the level's own metal on the routed layout
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

# Write the routed layout before extraction
write_db $build/final.odb
write_def $build/final.def

# Report both corners' slack of the merged modes on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_design_area
puts "Setup and hold after detailed routing, both corners:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/route_electrical.rpt
