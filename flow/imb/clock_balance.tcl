# Top clock balance

# Find the mean clock arrival at the clock pins that launch the paths of a selection, one a pin
# The arrival is read from the expanded clock path of each report, the first line at a register's CLK
# pin or a partition's clk pin, so that it is the arrival at the corner that the report was made at.
proc mean_launch_arrival {selection} {
  with_output_to_variable text {
    report_checks {*}$selection -from [get_clocks clk] -group_path_count 1000 -endpoint_path_count 1 \
      -format full_clock_expanded
  }
  set arrivals [dict create]
  foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {[regexp -line {^ +\S+ +(\S+) [\^v] (\S+/(CLK|clk)) \(} $block -> arrival pin]} {
      dict set arrivals $pin $arrival
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no launching clock pin in the reports of $selection"
  }
  return [expr {[::tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

# Read the partition's mean register arrival after its clk pin at one corner
proc lane_insertion {corner edge} {
  set file [open $::env(LANE_VIEWS)_$corner.insertion]
  set figures [dict create {*}[read $file]]
  close $file
  return [dict get $figures $edge]
}

# Give the skew of the top's output port registers against the partitions' registers at one corner,
# late or early
proc port_register_skew {corner edge} {
  set delay [dict get {late max early min} $edge]
  set top [mean_launch_arrival [list -path_delay $delay -corner $corner -to [get_ports out_*]]]
  set pins [mean_launch_arrival [list -path_delay $delay -corner $corner -through [get_pins -of_objects \
    [get_cells -filter "ref_name == $::lane_master" *] -filter "direction == output"]]]
  return [expr {$top - ($pins + [lane_insertion $corner $edge])}]
}

# Give the worst skew of either edge at both corners, and print them
proc balance_skew {label} {
  set worst 0.0
  set line "Clock balance $label:"
  foreach corner {slow fast} {
    foreach edge {late early} {
      set skew [port_register_skew $corner $edge]
      append line [format " %s %s %+.3f ns," $corner $edge $skew]
      set worst [expr {max($worst, abs($skew))}]
    }
  }
  puts [format "%s worst %.3f ns" $line $worst]
  return $worst
}

# Find the pins where the top's own registers branch off the partitions' clock path
# The nets from the clock root to each partition's clk pin form that path, and every other clock load
# on them, an antenna diode aside, leads only to the top's registers.
proc top_branch_pins {} {
  set path_nets [dict create]
  foreach lane [get_cells -filter "ref_name == $::lane_master" *] {
    set net [[[ord::get_db_block] findInst [get_full_name $lane]] findITerm clk]
    set net [$net getNet]
    while {$net ne "NULL" && ![dict exists $path_nets [$net getName]]} {
      dict set path_nets [$net getName] $net
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set branches [dict create]
  dict for {name net} $path_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || $master eq $::antenna_diode} {
        continue
      }
      set output [$inst findITerm X]
      if {$output ne "NULL" && [dict exists $path_nets [[$output getNet] getName]]} {
        continue
      }
      dict lappend branches $name "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $branches
}

# Estimate the wires from the extraction rules while balancing
# The layer values read the top's registers 0.11 ns later at the slow corner than the extracted
# layout did, more than a buffer's step, and the rules came within 0.03 ns.
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
estimate_parasitics -global_routing

# Delay the top's registers by one buffer at a time while the worst skew falls
# A strong buffer takes the smallest step at the slow corner for its step at the fast one.
set balance_buffer sg13g2_buf_16
if {![info exists balance_steps]} {
  set balance_steps 12
}
set best [balance_skew "after the tree"]
set inserted {}
for {set step 1} {$step <= $balance_steps} {incr step} {
  set added {}
  dict for {name pins} [top_branch_pins] {
    set inst [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $pins] \
      -buffer_name clock_balance_$step -net_name clock_balance_$step]
    lappend added [get_full_name $inst]
  }
  if {[llength $added] == 0} {
    puts "Clock balance: no branch of the top's registers found"
    break
  }
  estimate_parasitics -global_routing
  set worst [balance_skew "with $step buffers"]
  if {$worst >= $best} {
    remove_buffers {*}$added
    estimate_parasitics -global_routing
    break
  }
  set best $worst
  lappend inserted {*}$added
}
puts [format "Clock balance: %d buffers ahead of the top's registers, worst skew %.3f ns" \
  [llength $inserted] $best]

# Go back to the layer values for the repairs that follow
set_layer_use
estimate_parasitics -global_routing
