# Metal-only ECO on the routed partition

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
puts "Released $level on sign-off's parasitics, both corners:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Count the router's findings on the release, to tell the ECO's from those it started with
proc findings {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  return $text
}
detailed_route -check_only -output_drc $build/reports/eco_drc_before.rpt
set before [regexp -all {violation type} [findings $build/reports/eco_drc_before.rpt]]
puts "Router's findings on the release: $before"

# Record every cell's master and place, and the fill, to show afterwards that none changed
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "Cells on the base layers: [dict size $base]"

# Find the memory test's ownership register and the four SRAM clock gates
set owners [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_mbist.owns_memory*}]
if {[llength $owners] != 1} {
  error "expected one ownership register of the memory test, found [llength $owners]: $owners"
}
set owner [$block findInst [lindex $owners 0]]
set owner_net [[$owner findITerm Q] getNet]
puts "Ownership register [$owner getName] at ([um [lindex [centre $owner] 0]], [um [lindex [centre $owner] 1]]) drives [$owner_net getName]"

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_delay\.channel\\?\[(\d)\\?\]\.u_sram\.u_gate\.u_cell$} [$inst getName] -> channel]} {
    dict set gates $channel $inst
  }
}
if {[lsort [dict keys $gates]] ne {0 1 2 3}} {
  error "expected the clock gates of SRAMs 0 to 3, found channels [lsort [dict keys $gates]]"
}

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

# Report the worst setup and hold into each clock gate's enable, over both corners
proc gate_slacks {when} {
  dict for {channel gate} $::gates {
    set pin [get_pins "[$gate getName]/GATE"]
    set setup [worst_path_slack [find_timing_paths -to $pin -path_delay max]]
    set hold [worst_path_slack [find_timing_paths -to $pin -path_delay min]]
    puts [format "GATE %s SRAM %d setup %.3f hold %.3f" $when $channel $setup $hold]
  }
}
gate_slacks release

# Collect the spare cells by group, each input still on its tie net and each output open
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    continue
  }
  dict lappend spares [scan $group %d] $inst
}
puts "Spare groups: [dict size $spares]"

proc spare_of {group master {skip {}}} {
  foreach inst [dict get $::spares $group] {
    if {[[$inst getMaster] getName] eq $master && $inst ni $skip} {
      return $inst
    }
  }
  error "spare group $group has no free $master"
}

proc check_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![string match spare_g*_low* [$net getName]]} {
        error "[$inst getName] [$mterm getName] is not on a tie net"
      }
    } elseif {$net ne "NULL"} {
      error "[$inst getName] [$mterm getName] drives [$net getName], not an open output"
    }
  }
}

# Pick the group nearest each clock gate for its OR, a nor2 and an inverter, one group a gate
# The nearest group to the ownership register gives the buffer that drives the long branch to the
# four gates, since the register is a size-1 flop at the partition's east end.
set or_cells {}
set used_groups {}
dict for {channel gate} $gates {
  set best {}
  dict for {group members} $spares {
    if {$group in $used_groups} {
      continue
    }
    set nor [spare_of $group sg13g2_nor2_2]
    set reach [distance $gate $nor]
    if {$best eq {} || $reach < [lindex $best 1]} {
      set best [list $group $reach]
    }
  }
  lassign $best group reach
  lappend used_groups $group
  set nor [spare_of $group sg13g2_nor2_2]
  set inverter [spare_of $group sg13g2_inv_2]
  dict set or_cells $channel [list $group $nor $inverter]
  puts "SRAM $channel: clock gate at ([um [lindex [centre $gate] 0]], [um [lindex [centre $gate] 1]]), group $group at [um $reach] um"
}

set buffer_choice $::env(ECO3_BUFFER)
set buffer NULL
if {$buffer_choice eq "engine"} {
  set best {}
  dict for {group members} $spares {
    set candidate [spare_of $group sg13g2_buf_8]
    set reach [distance $owner $candidate]
    if {$best eq {} || $reach < [lindex $best 1]} {
      set best [list $group $reach]
    }
  }
  lassign $best buffer_group reach
  set buffer [spare_of $buffer_group sg13g2_buf_8]
  puts "Buffer of the ownership branch: group $buffer_group at [um $reach] um from the register"
} elseif {$buffer_choice ne "none"} {
  error "ECO3_BUFFER must be engine or none, not $buffer_choice"
}

set used_cells {}
dict for {channel cells} $or_cells {
  lassign $cells group nor inverter
  lappend used_cells $nor $inverter
}
if {$buffer ne "NULL"} {
  lappend used_cells $buffer
}
foreach inst $used_cells {
  check_free $inst
}

# Note each wire's encoding, to find the neighbours that the router moves aside
proc wire_marks {} {
  set marks {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set mark {}
      for {set index 0} {$index < [$wire length]} {incr index} {
        lappend mark [$wire getOpcode $index] [$wire getData $index]
      }
      dict set marks [$net getName] $mark
    }
  }
  return $marks
}
set marks_before [wire_marks]

# Start the incremental global route before the netlist changes
global_route -start_incremental

# Note each net whose pins change, with the tie nets that lose a load
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Drive the branch to the gates from the ownership register, through the buffer where there is one
if {$buffer ne "NULL"} {
  set branch [odb::dbNet_create $block eco3_owns_memory]
  move $buffer A $owner_net
  [$buffer findITerm X] connect $branch
  touch $branch
} else {
  set branch $owner_net
}

# Make each gate's enable the OR of its old enable and the ownership register
dict for {channel cells} $or_cells {
  lassign $cells group nor inverter
  set gate [dict get $gates $channel]
  set enable [[$gate findITerm GATE] getNet]
  set nor_out [odb::dbNet_create $block eco3_enable_n$channel]
  set gate_in [odb::dbNet_create $block eco3_enable$channel]
  move $nor A $enable
  move $nor B $branch
  [$nor findITerm Y] connect $nor_out
  move $inverter A $nor_out
  [$inverter findITerm Y] connect $gate_in
  move $gate GATE $gate_in
  puts "SRAM $channel: [$enable getName] and [$branch getName] into [$nor getName], through [$inverter getName] to [$gate getName] GATE"
}

# Take up the old wires of the changed nets, so that the router draws them again
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Nets with changed pins: $rerouted"

# Route the changed nets from their global routes on the signal layers
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -droute_end_iter 64
set report [findings $build/reports/eco_route_drc.rpt]
set after [regexp -all {violation type} $report]
set on_changed 0
dict for {name net} $touched {
  if {[string first "net:$name " "$report "] >= 0 || [string first "net:$name\n" $report] >= 0} {
    incr on_changed
    puts "router finding on the changed net $name"
  }
}
puts "Router's findings after the ECO: $after, $on_changed of them on changed nets"

# List the nets whose pins did not change but whose wires the router moved
set moved_nets {}
dict for {name mark} [wire_marks] {
  if {![dict exists $touched $name] && (![dict exists $marks_before $name]
      || [dict get $marks_before $name] ne $mark)} {
    lappend moved_nets $name
  }
}
puts "Nets moved aside by the router: [llength $moved_nets], rerouted in all: [expr {$rerouted + [llength $moved_nets]}]"
if {$after > $before || $on_changed > 0} {
  error "the ECO's route left findings, listed in $build/reports/eco_route_drc.rpt"
}

# Show that no cell was added, removed, moved, flipped or resized, fill included
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    puts "cell $name is new"
    incr changed
    continue
  }
  if {[dict get $base $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "cell $name changed"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $base]} {
  error "the base layers changed: $changed cells differ"
}
puts "Base layers unchanged: [dict size $base] cells, fill included, each with its master and place"

check_placement
check_antennas -report_file $build/reports/eco_antennas.rpt

# Record the used spares and the changed nets for the record and the spare check
set changes [open $build/eco_changes.txt w]
dict for {channel cells} $or_cells {
  lassign $cells group nor inverter
  foreach inst [list $nor $inverter] {
    lassign [$inst getLocation] x y
    puts $changes "used [$inst getName] [[$inst getMaster] getName] group $group at [um $x] [um $y] for SRAM $channel"
  }
}
if {$buffer ne "NULL"} {
  lassign [$buffer getLocation] x y
  puts $changes "used [$buffer getName] [[$buffer getMaster] getName] group $buffer_group at [um $x] [um $y] for the ownership branch"
}
dict for {name net} $touched {
  puts $changes "routed $name"
}
foreach name $moved_nets {
  puts $changes "moved $name"
}
close $changes

write_db $build/final.odb
write_def $build/final.def

# Report both corners' slack of the merged modes on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
puts "Setup and hold after the ECO, both corners, on the router's own extraction:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
gate_slacks eco
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/eco_electrical.rpt
