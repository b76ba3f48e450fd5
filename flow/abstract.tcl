# Partition abstract

source flow/settings.tcl

# Read the routed partition at one corner, with its extracted wires
# Each corner's view is written in a session of its own, because with several corners loaded the
# fast view takes the slow clock-to-output and would hide hold misses at the top.
read_libraries
read_db $build/final.odb
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC)
set_layer_use
extract_parasitics -ext_model_file $extraction_rules -for_timing

# Write the outline, pins and blockages for the top once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

# Write this corner's timing view of the functional mode, with the clock tree's latency in its arcs
report_clock_latency
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

# Write the mean clock arrival at the partition's registers, counted from its clk pin
# The top balances its own registers to these figures, one corner at a time.
set clock_pins [all_registers -clock_pins]
set insertion [open $build/${level}_$corner.insertion w]
foreach edge {late early} property {arrival_max_rise arrival_min_rise} {
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  set mean [expr {$sum / [llength $clock_pins]}]
  puts $insertion [format "%s %.4f" $edge $mean]
  puts [format "Mean %s clock arrival at %d register clock pins: %.3f ns" $edge [llength $clock_pins] $mean]
}
close $insertion
