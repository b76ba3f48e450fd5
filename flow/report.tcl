# Stage timing report of one mode and corner

source flow/settings.tcl

# Read the stage's layout with the mode's constraints
# Each corner is timed in a session of its own, as sign-off does.
set mode $::env(MODE)
set stage $::env(STAGE)
read_libraries
read_db $build/$stage.odb
set ::SIGNOFF_MODE $mode
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_layer_use

# Estimate the wires of the stage, or extract them once routed
switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $extraction_rules -for_timing
  }
}

# Report setup, hold and the cell area
file mkdir $build/reports
set prefix $build/reports/${stage}_${mode}_$corner
report_design_area
puts "Setup in $mode mode at the $corner corner:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > ${prefix}_setup.rpt
puts "Hold in $mode mode at the $corner corner:"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > ${prefix}_hold.rpt
puts [format "TIMING %s %s %s %s setup %.3f tns %.3f hold %.3f tns %.3f" $level $stage $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Report the SRAM read paths, which have the least room
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $srams] > 0 && $mode ne "shift"} {
  report_checks -path_delay max -from $srams -group_path_count 4 -format full_clock_expanded \
    > ${prefix}_sram.rpt
  set worst [lindex [find_timing_paths -from $srams -sort_by_slack] 0]
  puts [format "SRAM read paths in %s mode at the %s corner: worst slack %.3f ns" $mode $corner \
    [get_property $worst slack]]
}
