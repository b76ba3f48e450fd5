# Stage timing report of one mode

source flow/settings.tcl

# Read the stage's layout with the mode's constraints
set mode $::env(MODE)
read_libraries
read_db $build/$::env(STAGE).odb
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC)
set_layer_use
estimate_parasitics -placement

# Report slow-corner setup and the cell area
file mkdir $build/reports
report_design_area
puts "Setup in $mode mode at the slow corner:"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > $build/reports/$::env(STAGE)_${mode}_setup.rpt

# Report the SRAM read paths, which have the least room
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $srams] > 0} {
  report_checks -path_delay max -from $srams -group_path_count 4 -format full_clock_expanded \
    > $build/reports/$::env(STAGE)_${mode}_sram.rpt
  set worst [lindex [find_timing_paths -from $srams -sort_by_slack] 0]
  puts [format "SRAM read paths in %s mode: worst slack %.3f ns" $mode [get_property $worst slack]]
}
