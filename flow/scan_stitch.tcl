# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Find the scan flops and the level's chain ports
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
    lappend flops $inst
  }
}
set chain_count [expr {[llength $scan_ports] / 2}]
set chain_inputs {}
set chain_outputs {}
foreach {input output} $scan_ports {
  lappend chain_inputs [$block findBTerm $input]
  lappend chain_outputs [$block findBTerm $output]
}
puts "Stitching [llength $flops] scan flops into $chain_count chains"

# Run the chains along the core's long side, from the end where their ports stand
set core [$block getCoreArea]
if {[$core dx] >= [$core dy]} {
  set along 0
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
} else {
  set along 1
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
}
set across [expr {1 - $along}]
set port_ends {}
foreach term $chain_inputs {
  lappend port_ends [lindex [$term getFirstPinLocation] [expr {$along + 1}]]
}
set outward [expr {[tcl::mathop::+ {*}$port_ends] / $chain_count > $core_middle ? -1 : 1}]

# Give each flop its distance from the ports' end and its place across the core
set placed {}
foreach inst $flops {
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend placed [list $inst [expr {$outward * [lindex $center $along]}] [lindex $center $across]]
}

# Order a band of flops in steps along the core, turning at each step
# Each step of 20 um is crossed alternately up and down, so neighbouring flops follow each other.
proc order_band {band direction} {
  set step [expr {round(20.0 * [[ord::get_db_block] getDefUnits])}]
  set columns [dict create]
  foreach item $band {
    dict lappend columns [expr {$direction * [lindex $item 1] / $step}] $item
  }
  set ordered {}
  set turn 0
  foreach column [lsort -integer [dict keys $columns]] {
    set items [lsort -integer -index 2 [dict get $columns $column]]
    if {$turn} {
      set items [lreverse $items]
    }
    lappend ordered {*}$items
    set turn [expr {!$turn}]
  }
  return $ordered
}

# Cut the core across into one band per chain, equal in flops, in the order of the ports
# Each chain runs out along one half of its band and comes back along the other, so it starts and
# ends beside its ports.
set by_across [lsort -integer -index 2 $placed]
set band_size [expr {int(ceil(double([llength $by_across]) / $chain_count))}]
set port_order [lsort -integer -indices [lmap term $chain_inputs {
  lindex [$term getFirstPinLocation] [expr {$across + 1}]
}]]
set chains [lrepeat $chain_count {}]
set band_index 0
foreach chain $port_order {
  set band [lrange $by_across [expr {$band_index * $band_size}] [expr {($band_index + 1) * $band_size - 1}]]
  set half [expr {[llength $band] / 2}]
  set outbound [order_band [lrange $band $half end] 1]
  set inbound [order_band [lrange $band 0 [expr {$half - 1}]] -1]
  lset chains $chain [lmap item [concat $outbound $inbound] {lindex $item 0}]
  incr band_index
}

# End no chain on a synchronizer's first stage, whose capture the crossing checks refuse
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  foreach pattern $synchronizer_first_stages {
    if {[regexp $pattern [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      puts "Chain $chain: moved [[lindex $order end-1] getName] off the chain's end"
    }
  }
  lset chains $chain $order
}

# Return the net on a flop's Q, making one where the pin is open
proc flop_output {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Move every scan enable from the tie onto the net behind the scan_en port buffer
set enable_port [[$block findBTerm scan_en] getNet]
set enable_net $enable_port
foreach iterm [$enable_port getITerms] {
  if {[$iterm isInputSignal]} {
    set enable_net [[[$iterm getInst] findITerm X] getNet]
  }
}
foreach inst $flops {
  [$inst findITerm SCE] disconnect
  [$inst findITerm SCE] connect $enable_net
}

# Join each chain from its scan_in port through its flops to the buffer of its scan_out port
set length_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [[lindex $chain_inputs $chain] getNet]
  foreach inst $order {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set previous [flop_output $inst]
  }
  set output_net [[lindex $chain_outputs $chain] getNet]
  set output_buffer NULL
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {$output_buffer eq "NULL" || [$output_buffer findITerm A] eq "NULL"} {
    error "[[lindex $chain_outputs $chain] getName] is not driven by a buffer"
  }
  set tie_net [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $previous

  # Remove the synthesized tie behind the buffer once it drives nothing else
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  # Measure the chain's wire as the sum of the steps between its flops
  set length 0.0
  set last {}
  foreach inst $order {
    set here [$inst getLocation]
    if {$last ne ""} {
      set step [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
      set length [expr {$length + $step}]
    }
    set last $here
  }
  set length_total [expr {$length_total + $length}]
  puts [format "Chain %d: %s to %s, %d flops, %.0f um between flops, first %s, last %s" $chain \
    [[lindex $chain_inputs $chain] getName] [[lindex $chain_outputs $chain] getName] [llength $order] \
    [expr {$length / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Buffer each scan_in port, which no cell read before the chains
# The buffers are kept from later repairs, which would otherwise take them out again.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set term [lindex $chain_inputs $chain]
  set buffer [insert_buffer -net [$term getNet] -buffer_cell sg13g2_buf_4 \
    -buffer_name scan_input$chain -net_name scan_input$chain]
  set_dont_touch [get_cells [$buffer getName]]
}

# Remove the scan tie, which now drives nothing
set tie [$block findInst scan_tie_low]
set tie_net [[$tie findITerm L_LO] getNet]
if {[llength [$tie_net getITerms]] > 1} {
  error "the scan tie still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

puts [format "Scan chains stitched, %.0f um between flops in all" [expr {$length_total / $dbu}]]
