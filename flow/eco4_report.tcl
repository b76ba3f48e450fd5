# Decap ECO timing report of one mode and corner

source flow/settings.tcl

# Read the changed level with the mode's constraints and extracted wires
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
puts [format "TIMING %s final %s %s setup %.3f tns %.3f hold %.3f tns %.3f" $level $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Count the decap cells that the timing session reads
set decaps [get_cells -filter "ref_name =~ sg13g2_decap_*"]
puts "Decap cells: [llength $decaps]"
