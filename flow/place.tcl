# Placement stage

source flow/settings.tcl

# Read the floorplan
read_libraries
read_db $build/floorplan.odb
read_sdc $::env(SDC)
set_layer_use
file mkdir $build/reports

# Buffer the ports, so the level's pins see one known cell each
buffer_ports -buffer_cell sg13g2_buf_4

# Place the level's own fixed cells
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# Place for timing
# The scan tie is kept as it is, since its ten thousand pins move to the chains right after.
set_dont_touch [get_nets scan_tie_low]
global_placement -timing_driven -density [dict get $placement_density $level]

# Stitch the scan chains by the flops' places
unset_dont_touch [get_nets scan_tie_low]
source flow/scan_stitch.tcl
keep_port_buffers

# Repair slew, load and fanout, the scan enable's tree among them, and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Report area, slow-corner timing of the merged modes and congestion
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $build/reports/place_merged_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/place_electrical.rpt
if {[info exists ::env(CONGESTION_HOOK)]} {
  source $::env(CONGESTION_HOOK)
}

write_db $build/place.odb
write_def $build/place.def
