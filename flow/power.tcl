# Power of one bench run on the final netlists

source flow/settings.tcl
set run $::env(RUN)

# Read the typical views, the corner of the power figures
puts "Power of the $run run at the typical corner"
read_liberty $platform/lib/sg13g2_stdcell_[dict get $stdcell_corners typ].lib
read_liberty $sram_views/lib/${sram_master}_[dict get $sram_corners typ].lib

# Link both levels, keeping the partitions as modules
# The partition's timing view is not read, so that its cells and nets take their own activity.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $level

# Constrain the functional mode with the built clock tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Read the wires of the top and of each partition
read_spef $::env(TOP_SPEF)
set lanes [get_cells -filter "ref_name == $lane_master" *]
if {[llength $lanes] != 4} {
  error "found [llength $lanes] instances of $lane_master, expected 4"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# Read the window that the testbench wrapper chose
set handle [open $::env(WINDOW)]
set window [string trim [read $handle]]
close $handle
foreach key {run begin_edge end_edge edges begin_ps end_ps} {
  if {[llength $window] % 2 != 0 || ![dict exists $window $key]} {
    error "window file $::env(WINDOW) has no $key: '$window'"
  }
}
set begin_ps [dict get $window begin_ps]
set end_ps [dict get $window end_ps]
set seconds [expr {($end_ps - $begin_ps) * 1e-12}]
puts [format "Window of the %s run: edges %d to %d, %d cycles, %d ps to %d ps" [dict get $window run] \
  [dict get $window begin_edge] [dict get $window end_edge] [dict get $window edges] $begin_ps $end_ps]

# Check that the dump counts in picoseconds, as the window does
set handle [open $::env(VCD)]
set timescale ""
for {set count 0} {$count < 100 && [gets $handle line] >= 0} {incr count} {
  if {[regexp {\$timescale\s+(\S+)\s*(\S*)\s+\$end} $line -> amount unit]} {
    set timescale "$amount$unit"
    break
  }
}
close $handle
if {$timescale ne "1ps"} {
  error "$::env(VCD) counts in '$timescale', not 1ps"
}

# Annotate every pin from the nets of the dump
# The wrapper dumps the nets of the top and of the partitions, so each net's activity goes to its pins.
set dump_scope power_dump/u_bench/dut
read_vcd -nets -scope $dump_scope -begin_time $begin_ps -end_time $end_ps $::env(VCD)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "no count of unannotated pins in the annotation report"
}

# Stop where a pin other than a tied one has no activity from the dump
if {$unannotated != 0} {
  with_output_to_variable listing {report_activity_annotation -report_unannotated}
  set lines [split [string trim $listing] "\n"]
  set first [expr {[lsearch $lines "Unannotated pins:"] + 1}]
  if {$first == 0} {
    error "no list of unannotated pins in the annotation report"
  }
  set missing {}
  foreach line [lrange $lines $first end] {
    set name [string trim $line]
    if {[lindex [get_property [get_pins $name] activity] 2] ne "constant"} {
      lappend missing $name
    }
  }
  puts "[expr {$unannotated - [llength $missing]}] unannotated pins are tied to a constant"
  if {[llength $missing] > 0} {
    set handle [open $::env(REPORT).unannotated w]
    puts $handle [join $missing "\n"]
    close $handle
    error "[llength $missing] pins have no activity from the dump, listed in $::env(REPORT).unannotated"
  }
}

# Report power by group
report_power -digits 4
report_power -digits 4 > $::env(REPORT)
set power [sta::design_power [sta::cmd_corner]]
if {[llength $power] != 24} {
  error "power of the design came as [llength $power] values, expected 24"
}
set total [expr {[lindex $power 3] * 1e3}]
set sequential [expr {[lindex $power 7] * 1e3}]
set combinational [expr {[lindex $power 11] * 1e3}]
set clock [expr {[lindex $power 15] * 1e3}]
set macro [expr {[lindex $power 19] * 1e3}]
set srams [llength [get_cells -hierarchical -filter "ref_name == $sram_master"]]

# Write each cell's power for the IR analysis
# The columns are those of sign-off's instance table, and the partitions' cells keep their copy's
# path, so that each copy takes its own activity.
set corner [sta::cmd_corner]
set handle [open $::env(INSTANCES) w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set cells 0
set cell_sum 0.0
foreach inst [sta::network_leaf_instances] {
  lassign [sta::instance_power $inst $corner] internal switching leakage inst_total
  puts $handle [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching \
    $leakage $inst_total] \t]
  set cell_sum [expr {$cell_sum + $inst_total}]
  incr cells
}
close $handle
puts [format "Wrote the power of %d cells to %s, %.3f mW in all" $cells $::env(INSTANCES) [expr {$cell_sum * 1e3}]]

# Record the root gates, whose clocks show the sleep
set gate_pin [get_pins u_root_gate.u_cell/GATE]
lassign [get_property $gate_pin activity] gate_density gate_duty gate_origin
set lane_root_edges {}
foreach lane $lanes {
  set clock_pin [get_pins [get_full_name $lane]/u_root_gate.u_cell/GCLK]
  set density [lindex [get_property $clock_pin activity] 0]
  lappend lane_root_edges [get_full_name $lane] [expr {round($density * $seconds / 2)}]
}

# Write the figures
set figures [list \
  run $run \
  activity [dict get $window run] \
  window_edges [dict get $window edges] \
  begin_edge [dict get $window begin_edge] \
  end_edge [dict get $window end_edge] \
  total_mw [format %.4f $total] \
  macro_mw [format %.4f $macro] \
  stdcell_mw [format %.4f [expr {$total - $macro}]] \
  clock_mw [format %.4f $clock] \
  sequential_mw [format %.4f $sequential] \
  combinational_mw [format %.4f $combinational] \
  srams $srams \
  top_gate_duty [format %.4f $gate_duty] \
  top_gate_toggles [expr {round($gate_density * $seconds)}] \
  lane_root_edges $lane_root_edges]
set handle [open $::env(FIGURES) w]
dict for {key value} $figures {
  puts $handle "$key {$value}"
}
close $handle
puts [format "POWER %s: total %.3f mW, macros %.3f mW (%d SRAMs), standard cells %.3f mW, clock network %.3f mW" \
  $run $total $macro $srams [expr {$total - $macro}] $clock]
puts "Root clock edges in the window: $lane_root_edges, top gate enable duty [format %.4f $gate_duty]"
