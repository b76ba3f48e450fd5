# Output port hold margin

# Keep the skew limit of hold on every output port beyond the repair's margin
# The flat mean arrival that the port budgets count from may lie up to the 0.1 ns skew limit behind
# the top's own registers. The partitions' tree scales less between the corners than the top's, so no
# buffer ahead of the top's branch closes that at the fast corner without breaking the limit at the
# slow one. Each output path below 0.2 ns of hold gets a delay cell ahead of its port buffer.
set port_hold_margin [expr {$hold_margin + 0.1}]
set port_hold_cell sg13g2_dlygate4sd1_1
set delayed 0
foreach round {1 2} {
  set short {}
  foreach port [all_outputs] {
    set path [lindex [find_timing_paths -path_delay min -to $port -group_path_count 1] 0]
    if {$path ne "" && [get_property $path slack] < $port_hold_margin} {
      lappend short $port
    }
  }
  foreach port $short {
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] \
      -filter "direction == output"]]
    unset_dont_touch $buffer
    insert_buffer -buffer_cell $port_hold_cell -load_pins [get_pins -of_objects $buffer -filter "direction == input"] \
      -buffer_name port_hold -net_name port_hold
    set_dont_touch $buffer
    incr delayed
  }
  estimate_parasitics -global_routing
}
puts "Port hold: $delayed delay cells ahead of the output port buffers"
