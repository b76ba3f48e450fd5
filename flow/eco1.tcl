# Read-data hold ECO on the routed partition

source flow/settings.tcl

# Read the released partition with sign-off's parasitics at both corners
read_repair_libraries
read_db $::env(RELEASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_use
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
file mkdir $build/reports
puts "Released partition on sign-off's parasitics, both corners:"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set new_master [[ord::get_db] findMaster sg13g2_nor2b_1]
set max_fanout 8

# Give an instance's name with the netlist's escaped brackets
proc flat_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.2f, %.2f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Collect the nets that carry test_mode at its own polarity, through buffers and inverter pairs
set test_mode_nets {}
set pending [list [list [[$block findBTerm test_mode] getNet] 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  if {!$inverted} {
    lappend test_mode_nets $net
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
      }
    }
  }
}
puts "test_mode at its own polarity on [llength $test_mode_nets] nets:\
  [lmap net $test_mode_nets {$net getName}]"

# Give the distance from a point to the nearest pin of a net, in database units
proc net_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Find the fill_8 cell nearest a point, which the new cell replaces
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_fill_8"} {
    lappend fill_cells $inst
  }
}
proc nearest_fill {x y} {
  set nearest NULL
  foreach inst $::fill_cells {
    lassign [$inst getLocation] fill_x fill_y
    set distance [expr {abs($fill_x - $x) + abs($fill_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  return $nearest
}

# Start the incremental global route before the netlist changes
global_route -start_incremental

# Hold each wrapper's read data in test mode
# The read clock gate's enable becomes read_pending and not test_mode, a nor2b with test_mode on A.
# Each new cell takes the place of the nearest fill_8, so no placed cell moves.
set touched_nets {}
set new_cells {}
set removed_fill {}
for {set channel 0} {$channel < 4} {incr channel} {
  set wrapper "u_delay.channel\[$channel\].u_sram"
  set gate [$block findInst [flat_name $wrapper.u_read_gate.u_cell]]
  if {$gate eq "NULL"} {
    error "no read clock gate in $wrapper"
  }
  set gate_enable [$gate findITerm GATE]
  set read_pending [$gate_enable getNet]
  if {[$read_pending getName] ne [flat_name $wrapper.read_pending]} {
    error "the read gate of $wrapper is enabled by [$read_pending getName], not read_pending"
  }
  lassign [$gate getLocation] gate_x gate_y

  # Take the nearest test_mode net with room for one more load
  set test_mode NULL
  foreach net $test_mode_nets {
    if {[llength [$net getITerms]] - 1 >= $max_fanout} {
      continue
    }
    set distance [net_distance $net $gate_x $gate_y]
    if {$test_mode eq "NULL" || $distance < $test_mode_distance} {
      set test_mode $net
      set test_mode_distance $distance
    }
  }

  # Replace the nearest fill_8 with the new cell
  set fill [nearest_fill $gate_x $gate_y]
  lassign [$fill getLocation] fill_x fill_y
  set orient [$fill getOrient]
  lappend removed_fill [$fill getName]
  set fill_cells [lsearch -all -inline -not -exact $fill_cells $fill]
  odb::dbInst_destroy $fill
  set inst [odb::dbInst_create $block $new_master [flat_name $wrapper.u_read_enable]]
  $inst setOrient $orient
  $inst setLocation $fill_x $fill_y
  $inst setPlacementStatus PLACED

  # Connect test_mode, read_pending and the gate's enable
  set enable [odb::dbNet_create $block [flat_name $wrapper.read_enable]]
  [$inst findITerm A] connect $test_mode
  [$inst findITerm B_N] connect $read_pending
  $gate_enable disconnect
  $gate_enable connect $enable
  [$inst findITerm Y] connect $enable
  lappend touched_nets $test_mode $read_pending $enable
  lappend new_cells $inst
  puts [format "%s: %s at %s for a fill_8, test_mode from %s (%.1f um away), read gate at %s" \
    $wrapper [$inst getName] [location_um $inst] [$test_mode getName] \
    [expr {double($test_mode_distance) / $dbu}] [location_um $gate]]
}

# Connect the new cells to the rails
global_connect

# Legalize with every other cell locked, which leaves all of them where they are
set statuses {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst isPlaced] && ![$inst isFixed]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $new_cells {
  puts "[$inst getName] legal at [location_um $inst]"
}

# Route the changed nets again, from their global routes
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "Rerouting [llength $touched_nets] nets: [lmap net $touched_nets {$net getName}]"
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -droute_end_iter 64

# Fill the gaps that the new cells left
filler_placement $filler_cells
global_connect
check_placement
check_antennas -report_file $build/reports/eco_antennas.rpt

# Record the changed cells and nets for the record and the frozen check
set changes [open $build/eco_changes.txt w]
foreach inst $new_cells {
  puts $changes "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_fill {
  puts $changes "removed $name sg13g2_fill_8"
}
foreach net $touched_nets {
  puts $changes "rerouted [$net getName]"
}
close $changes

write_db $build/final.odb
write_def $build/final.def

# Report both corners' slack of the merged modes on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_design_area
puts "Setup and hold after the ECO, both corners:"
report_worst_slack -max
report_tns
report_worst_slack -min
foreach inst $new_cells {
  report_checks -through [get_pins [$inst getName]/Y] -format full_clock_expanded
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/eco_electrical.rpt
