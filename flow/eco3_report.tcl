# Metal-only ECO timing report of one mode and corner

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
puts [format "TIMING %s final %s %s setup %.3f tns %.3f hold %.3f tns %.3f" $level $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Give the least slack of a list of timing paths, one for each corner
proc worst_path_slack {paths} {
  if {[llength $paths] == 0} {
    error "no timed path"
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report the new enable path into each SRAM's clock gate
file delete ${prefix}_enables.rpt
foreach channel {0 1 2 3} {
  set pin [get_pins "u_delay.channel\\\[$channel\\\].u_sram.u_gate.u_cell/GATE"]
  if {[llength $pin] != 1} {
    error "no enable pin on the clock gate of SRAM $channel"
  }
  # The memory test mode holds the BIST select high by case analysis, which holds every enable high
  if {$mode eq "mbist"} {
    puts [format "ENABLE %s %s SRAM %d not timed, held high by the BIST select" $mode $corner $channel]
    continue
  }
  set slacks {}
  foreach check {max min} {
    set path [find_timing_paths -to $pin -path_delay $check -through [get_nets eco3_owns_memory*]]
    if {[llength $path] == 0} {
      set path [find_timing_paths -to $pin -path_delay $check -through [get_pins u_mbist.owns_memory*/Q]]
    }
    if {[llength $path] == 0} {
      error "no $check path from the ownership register to SRAM $channel's clock gate"
    }
    lappend slacks [worst_path_slack $path]
    report_checks -path_delay $check -to $pin -through [get_pins u_mbist.owns_memory*/Q] \
      -format full_clock_expanded -fields {capacitance slew input_pins nets} >> ${prefix}_enables.rpt
  }
  # Add the worst path into the gate from any source, which the old enable's longer wire may set
  foreach check {max min} {
    lappend slacks [worst_path_slack [find_timing_paths -to $pin -path_delay $check]]
  }
  puts [format "ENABLE %s %s SRAM %d setup %.3f hold %.3f, any source setup %.3f hold %.3f" \
    $mode $corner $channel {*}$slacks]
}

# Show that no timed path runs through a spare that the ECO left tied
set spares [get_cells spare_g*]
set timed 0
set used 0
foreach pin [get_pins -of_objects $spares -filter "direction == output"] {
  if {[llength [find_timing_paths -through $pin -path_delay min_max]] > 0} {
    if {[string match eco3_* [get_full_name [get_nets -of_objects $pin]]]} {
      incr used
    } else {
      incr timed
      puts "timed path through [get_full_name $pin]"
    }
  }
}
puts "Spare cells: [llength $spares], outputs on the ECO's timed paths: $used, on other timed paths: $timed"
