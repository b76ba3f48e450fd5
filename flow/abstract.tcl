# Partition abstract

source flow/settings.tcl

# Read the placed partition
read_libraries
read_db $build/place.odb
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
set_layer_use
estimate_parasitics -placement

# Write the outline, pins and blockages for the top
write_abstract_lef -bloat_occupied_layers $build/$level.lef

# Write the slow-corner timing view of the functional mode
write_timing_model -library_name ${level}_slow $build/${level}_slow.lib
