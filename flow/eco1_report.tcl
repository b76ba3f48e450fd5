# ECO timing report of one mode and corner

source flow/settings.tcl

# Read the changed partition with the mode's constraints and extracted wires
set mode $::env(MODE)
read_libraries
read_db $build/final.odb
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_use
extract_parasitics -ext_model_file $extraction_rules -for_timing

# Report setup and hold
file mkdir $build/reports
set prefix $build/reports/final_${mode}_$corner
puts "Setup and hold in $mode mode at the $corner corner:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > ${prefix}_hold.rpt
puts [format "TIMING imb_lane final %s %s setup %.3f tns %.3f hold %.3f tns %.3f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Report the paths through the new gates
# In shift and capture test_mode holds each gate's output low, so no timed path runs through it
# there, and the report says so.
set gates [get_cells -hierarchical *u_read_enable]
puts "ECO gates: [llength $gates]"
foreach gate $gates {
  set name [get_full_name $gate]
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay $delay]
    if {[llength $paths] == 0} {
      puts "$name/Y $delay: no timed path"
    } else {
      puts [format "%s/Y %s: slack %.3f ns" $name $delay [get_property [lindex $paths 0] slack]]
    }
  }
}
report_checks -through [get_pins -of_objects $gates -filter "direction == output"] -path_delay max \
  -group_path_count 4 -format full_clock_expanded > ${prefix}_gates.rpt
