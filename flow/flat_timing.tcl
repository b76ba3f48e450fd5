# Flat timing across the hierarchy

source flow/settings.tcl
set mode $::env(SIGNOFF_MODE)
set lane_build $::env(LANE_BUILD)
set failures {}

# Run a reading step, show its messages and keep every warning that is not a known one
proc read_step {script} {
  with_output_to_variable messages {uplevel #0 $script}
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind code] \
      && $code ni $::env(KNOWN_WARNINGS)} {
      lappend ::failures "could not read cleanly: $line"
    }
  }
}

# Read the corner's cell and SRAM views
# The partition's timing views stay out, since its copies are linked from its routed netlist.
read_step {
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
  read_liberty $sram_views/lib/${sram_master}_[dict get $sram_corners $corner].lib
}

# Link the top with the partition's cells
read_step {
  read_verilog [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$lane_build/final.v"}]
  read_verilog $build/final.v
  if {![link_design -no_black_boxes $level]} {
    error "$level has cells that no view of the $corner corner holds"
  }
}
set lanes [get_cells -filter "ref_name == $lane_master" *]
set lane_names [lmap lane $lanes {get_full_name $lane}]
puts "Linked $level with [llength $lanes] copies of $lane_master: $lane_names"

# Tell whether a pin or cell lies in a copy of the partition
proc in_partition {object} {
  return [expr {[lindex [split [get_full_name $object] /] 0] in $::lane_names}]
}

# Annotate the top and each copy of the partition with their extracted wires
read_step {
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(LANE_COPIES) {
    read_spef -path $instance $::env(LANE_SPEF)
  }
}

# Read the mode's constraints, which propagate the clocks through the built trees
set ::clock_tree_built 1
read_step {
  read_sdc $::env(SDC)
}

# Check that every loaded net has its wires
# A driver without loads has no wire to extract, so it is listed but does not fail.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded {}
foreach line [split $annotation \n] {
  if {![regexp {^ +(\S+)$} $line -> driver]} {
    continue
  }
  # A spare cell's open output has no net at all
  set pins [get_pins -quiet $driver]
  if {[llength $pins] == 1 && [llength [get_nets -quiet -of_objects $pins]] == 0} {
    lappend unloaded $driver
    continue
  }
  with_output_to_variable net_report {report_net $driver}
  if {![regexp {Number of loads: ([0-9]+)} $net_report -> loads]} {
    error "no load count for the net of $driver"
  }
  if {$loads > 0} {
    lappend unannotated $driver
  } else {
    lappend unloaded $driver
  }
}
puts "Drivers without parasitics: [llength $unannotated] loaded, [llength $unloaded] without loads"
foreach driver [lrange $unannotated 0 19] {
  puts "  loaded net without parasitics at $driver"
}
foreach driver [lrange $unloaded 0 19] {
  puts "  net without loads or wires at $driver"
}
if {[llength $unannotated] > 0} {
  lappend failures "[llength $unannotated] loaded nets without parasitics"
}

# Find the registers that the mode's case analysis holds
# A register whose clock comes through a clock gate with its enable and test enable both held at 0
# takes no edge in the mode, so it starts and ends no timed path there. In capture the SRAM
# wrappers' read data registers are held so. Any other register without a clock stays a failure.
proc clock_gate_of {clock_pin} {
  set pin $clock_pin
  while {1} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*lgcp_* $master]} {
      return $cell
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return ""
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}
set held {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 0} {
    continue
  }
  incr unclocked
  set gate [clock_gate_of $pin]
  if {$gate eq ""} {
    continue
  }
  set gate_name [get_full_name $gate]
  if {[sta::pin_sim_logic_value [get_pins $gate_name/GATE]] eq "0" \
    && [sta::pin_sim_logic_value [get_pins $gate_name/SCE]] eq "0"} {
    dict set held [get_full_name [get_cells -of_objects $pin]] $gate_name
  }
}
puts "Registers without a clock: $unclocked, of which [dict size $held] are held by\
  [llength [lsort -unique [dict values $held]]] clock gates with both enables at 0"

# Tell whether an endpoint is on a held register, or is driven by one through buffers alone, as the
# next flop of a scan chain is
proc held_endpoint {pin} {
  if {[dict exists $::held [get_full_name [get_cells -of_objects $pin]]]} {
    return 1
  }
  while {1} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[dict exists $::held [get_full_name $cell]]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      return 0
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}

# Check that every endpoint is constrained, apart from those of held registers
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
set unconstrained_count 0
set held_endpoints 0
foreach line [split $unconstrained \n] {
  if {![regexp {^ +(\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1 && [held_endpoint $pins]} {
    incr held_endpoints
    continue
  }
  incr unconstrained_count
  if {$unconstrained_count <= 20} {
    puts "  unconstrained endpoint $name"
  }
}
puts "Unconstrained endpoints: $unconstrained_count, and $held_endpoints on held registers or driven by them"
if {$unconstrained_count > 0} {
  lappend failures "unconstrained endpoints ($unconstrained_count listed)"
}

# Sort the endpoints by level and by kind of check
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
foreach name {lane_data lane_async top_data top_async} {
  set $name {}
}
foreach pin [sta::endpoints] {
  set where [expr {[in_partition $pin] ? "lane" : "top"}]
  set kind [expr {[dict exists $async_pins [get_full_name $pin]] ? "async" : "data"}]
  lappend ${where}_$kind $pin
}
puts "Endpoints: [llength $lane_data] data and [llength $lane_async] asynchronous in the partitions,\
  [llength $top_data] data and [llength $top_async] asynchronous in the top"

# Starts in the top, and the partitions' pins
set top_starts [all_inputs]
foreach register [all_registers -cells] {
  if {![in_partition $register]} {
    lappend top_starts $register
  }
}
set lane_inputs [get_pins -of_objects $lanes -filter "direction == input"]
set lane_outputs [get_pins -of_objects $lanes -filter "direction == output"]

# Find the worst path of a selection, as its slack, start and end, or none
# A selection with an empty list, such as the asynchronous pins while the reset is held, has no path.
proc worst_path {delay selection} {
  foreach {option objects} $selection {
    if {[llength $objects] == 0} {
      return {}
    }
  }
  set paths [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Give a slack in ns, or none
proc slack_text {path} {
  if {[llength $path] == 0} {
    return none
  }
  return [format "%+.3f ns" [lindex $path 0]]
}

# Report the worst paths of the whole design by kind of check
set all_data [concat $lane_data $top_data]
set all_async [concat $lane_async $top_async]
set worst [dict create \
  setup [worst_path max [list -to $all_data]] \
  hold [worst_path min [list -to $all_data]] \
  recovery [worst_path max [list -to $all_async]] \
  removal [worst_path min [list -to $all_async]]]
dict for {check path} $worst {
  if {[llength $path] > 0} {
    puts [format "Worst %s in %s mode at the %s corner: %s from %s to %s" $check $mode $corner \
      [slack_text $path] [lindex $path 1] [lindex $path 2]]
    if {[lindex $path 0] < 0} {
      lappend failures "negative $check slack"
    }
  }
}

# Check the design's worst slacks as well
if {([worst_slack -max] < 0 || [worst_slack -min] < 0) && [lsearch -glob $failures "negative *"] < 0} {
  lappend failures "negative slack at another check"
}

# Write the worst paths in full
file mkdir $::env(REPORTS)
set prefix $::env(REPORTS)/${mode}_$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > ${prefix}_hold.rpt

# Report the worst paths across the partitions' edges
set crossings [dict create \
  "top to partition" [list -from $top_starts -through $lane_inputs] \
  "partition to top" [list -through $lane_outputs] \
  "partition to partition" [list -through $lane_outputs -through $lane_inputs]]
set crossing_ends [dict create \
  "top to partition" lane "partition to top" top "partition to partition" lane]
set crossing_worst [dict create]
set crossing_report ${prefix}_crossing.rpt
file delete $crossing_report
dict for {crossing selection} $crossings {
  set ends [dict get $crossing_ends $crossing]
  set line "Crossing $crossing in $mode mode at the $corner corner:"
  foreach {check delay kind} {setup max data hold min data recovery max async removal min async} {
    set path [worst_path $delay [list {*}$selection -to [set ${ends}_$kind]]]
    dict set crossing_worst $crossing $check $path
    append line " $check [slack_text $path]"
    if {[llength $path] > 0} {
      report_checks -path_delay $delay {*}$selection -to [set ${ends}_$kind] \
        -format full_clock_expanded >> $crossing_report
    }
  }
  puts $line
}

# Compare the clock arrival at the top's output port registers with that at the partitions' registers
# The port budgets count from the mean arrival at every register, which flat is mostly the partitions',
# so a top register clocked ahead of them loses that much hold at the out_* ports, and one behind them
# loses setup.
proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set port_clock_pins {}
foreach port [get_ports out_*] {
  set pin [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
  while {$pin ne ""} {
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pins] > 0} {
      lappend port_clock_pins {*}$clock_pins
      break
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
  }
}
# A spare register's clock pin is tied, so it takes no edge and has no arrival to compare
set lane_clock_pins {}
set tied_clock_pins 0
foreach pin [all_registers -clock_pins] {
  if {![in_partition $pin] || [dict exists $held [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied_clock_pins
    continue
  }
  lappend lane_clock_pins $pin
}
puts "Partition registers in the clock balance: [llength $lane_clock_pins], and $tied_clock_pins with a tied clock"
if {[llength $port_clock_pins] == 0 || [llength $lane_clock_pins] == 0} {
  lappend failures "no registers for the clock balance"
} else {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
  set balance_line "Clock balance in $mode mode at the $corner corner:"
  foreach edge {late early} property {arrival_max_rise arrival_min_rise} {
    set top_mean [mean_arrival $port_clock_pins $property]
    set lane_mean [mean_arrival $lane_clock_pins $property]
    set skew [expr {$top_mean - $lane_mean}]
    append balance_line [format " %s top port registers %.3f ns partition registers %.3f ns skew %+.3f ns," \
      $edge $top_mean $lane_mean $skew]
    if {abs($skew) > $skew_limit} {
      lappend failures [format "clock skew %+.3f ns over %.3f ns" $skew $skew_limit]
    }
  }
  puts [format "%s %d and %d clock pins, limit %.3f ns" $balance_line [llength $port_clock_pins] \
    [llength $lane_clock_pins] $skew_limit]
}

# Read the worst slacks that the level's own stage report gave alone
proc level_alone {folder name} {
  set log $folder/final_report_${::mode}_$::corner.log
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp "TIMING $name final $::mode $::corner setup (\\S+) tns \\S+ hold (\\S+) tns" $text -> \
    setup hold]} {
    error "no timing line for $name in $log"
  }
  return [list $setup $hold]
}

# Compare each level alone with the flat paths that the level sees
# A level alone times its own endpoints and its ports, so its flat figure takes the paths that end in
# it and those that leave it across a partition's edge.
set level_paths [dict create partition {lane "partition to top"} top {top "top to partition"}]
foreach {label folder name} [list partition $lane_build $lane_master top $build $level] {
  lassign [dict get $level_paths $label] ends crossing
  lassign [level_alone $folder $name] alone(max) alone(min)
  set line "Flat against alone, $label in $mode mode at the $corner corner:"
  foreach delay {max min} checks {{setup recovery} {hold removal}} {
    set paths [list [worst_path $delay [list -to [concat [set ${ends}_data] [set ${ends}_async]]]]]
    foreach check $checks {
      lappend paths [dict get $crossing_worst $crossing $check]
    }
    set slacks {}
    foreach path $paths {
      if {[llength $path] > 0} {
        lappend slacks [lindex $path 0]
      }
    }
    if {[llength $slacks] == 0} {
      error "no $delay paths in the $label"
    }
    set flat [format %.3f [tcl::mathfunc::min {*}$slacks]]
    append line [format " %s flat %+.3f ns alone %+.3f ns difference %+d ps" [lindex $checks 0] $flat \
      $alone($delay) [expr {round(($flat - $alone($delay)) * 1000)}]]
  }
  puts $line
}

# Give the result in one line
set result [format "flat timing: %s %s setup %s hold %s recovery %s removal %s, %d loaded nets without\
  parasitics, %d unconstrained endpoints, %d registers held" $mode $corner [slack_text [dict get $worst setup]] \
  [slack_text [dict get $worst hold]] [slack_text [dict get $worst recovery]] \
  [slack_text [dict get $worst removal]] [llength $unannotated] $unconstrained_count [dict size $held]]
if {[llength $failures] > 0} {
  puts "$result: FAIL ([join [lsort -unique $failures] {, }])"
  exit 1
}
puts "$result: pass"
