# Hand-off views of one level

source flow/settings.tcl
set view $::env(VIEW)
if {$view ni {timing constraints}} {
  error "views.tcl: unknown view $view"
}

# Read the timing view's corner alone, or all three corners for the constraints
# With several corners loaded, a timing view takes the slow corner's clock-to-output.
if {$view eq "timing"} {
  read_libraries
} else {
  define_corners slow typ fast
  foreach session_corner {slow typ fast} {
    read_liberty -corner $session_corner \
      $platform/lib/sg13g2_stdcell_[dict get $stdcell_corners $session_corner].lib
    read_liberty -corner $session_corner \
      $sram_views/lib/${sram_master}_[dict get $sram_corners $session_corner].lib
    if {$level eq "imb"} {
      read_liberty -corner $session_corner $::env(LANE_VIEWS)_$session_corner.lib
    }
  }
}
read_db $build/final.odb
set_layer_use

# Write the outline, pins and blockages
# The top's supply pins are its tap stubs at the die edge, which the floorplan draws.
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  puts "Wrote the abstract of $level to $::env(LEF)"
}

# Write the timing view of the functional mode at the session's corner
# The clock tree's latency goes into its arcs, and the constraints are read without their driving
# cells, since one corner's cell would be counted into every arc. The partition's file leaves them
# out for a timing view, and the top's sets them always, so they are skipped while it is read.
if {$view eq "timing"} {
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  set ::timing_view 1
  set ::skipped_driving_cells 0
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {
    incr ::skipped_driving_cells
  }
  read_sdc $::env(SDC)
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
  puts "Skipped $::skipped_driving_cells driving cell lines of $::env(SDC)"
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  report_clock_latency
  write_timing_model -library_name ${level}_$corner $::env(LIBERTY)
  puts "Wrote the $corner timing view of $level to $::env(LIBERTY)"
}

# Write one mode's constraints as timed after the tree
# The wires are extracted first, so that the port delays refer to the register whose clock arrival
# is nearest the mean at all three corners, wires included.
if {$view eq "constraints"} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  set ::SIGNOFF_MODE $::env(MODE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdc $::env(CONSTRAINTS)

  # Drop the library from the driving cells, which would name the slow corner's at every corner
  set file [open $::env(CONSTRAINTS)]
  set text [read $file]
  close $file
  set file [open $::env(CONSTRAINTS) w]
  puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $file
  puts "Wrote the $::env(MODE) constraints of $level to $::env(CONSTRAINTS)"
}
