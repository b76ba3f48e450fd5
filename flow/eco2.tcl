# Spare cell ECO on a routed level

source flow/settings.tcl

# Read the released level with sign-off's parasitics at both corners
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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Count the router's own findings on the release, to tell the ECO's from those it started with
# The top's TopMetal1 bridges, drawn over the partitions' supply pins after its route, are findings
# of this kind, and sign-off's rule decks pass them.
proc violations {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [list [regexp -all {violation type} $text] [regexp -all {spare_g} $text]]
}
detailed_route -check_only -output_drc $build/reports/eco_drc_before.rpt
set before [lindex [violations $build/reports/eco_drc_before.rpt] 0]
puts "Router's findings on the release: $before"

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Start the incremental global route before the netlist changes
global_route -start_incremental

# Place the spare cells where the placement script found room in the fill
# Each row of the list names the group, the cell, its place and the fill cells it replaces.
set handle [open $::env(SPARE_PLACES)]
gets $handle header
set new_cells {}
set removed_fill {}
set groups {}
while {[gets $handle line] >= 0} {
  lassign [split $line ,] group name master x y orient removed
  foreach fill_name $removed {
    set fill [$block findInst $fill_name]
    if {$fill eq "NULL"} {
      error "no fill cell $fill_name under $name"
    }
    lappend removed_fill $fill_name
    odb::dbInst_destroy $fill
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend groups $group $inst
  lappend new_cells $inst

  # Make a spare inside a fence a member of it, as the fence's own cells are
  foreach fence [$block getGroups] {
    set region [$fence getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $fence addInst $inst
      }
    }
  }
}
close $handle
foreach fence [$block getGroups] {
  set members [llength [lsearch -all -glob [lmap inst [$fence getInsts] {$inst getName}] spare_g*]]
  if {$members > 0} {
    puts "Spare cells in the fence [$fence getName]: $members"
  }
}
puts "Spare cells read: [llength $new_cells] in [dict size $groups] groups, for [llength $removed_fill] fill cells"

# Tie every input of each group's logic and register to its tie-low cells, a fanout each at most
set tie_fanout $::env(SPARE_TIE_FANOUT)
set tie_nets {}
dict for {group members} $groups {
  set prefix [format spare_g%02d $group]
  set ties [lsort [lsearch -all -inline -glob [lmap inst $members {$inst getName}] ${prefix}_tielo*]]
  set tie_index 0
  set loads 0
  set net NULL
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    if {[string match ${prefix}_tie* [$inst getName]]} {
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$net eq "NULL" || $loads == $tie_fanout} {
        if {$tie_index >= [llength $ties]} {
          error "$prefix needs more than [llength $ties] tie-low cells at a fanout of $tie_fanout"
        }
        set net [odb::dbNet_create $block ${prefix}_low$tie_index]
        [[$block findInst [lindex $ties $tie_index]] findITerm L_LO] connect $net
        lappend tie_nets $net
        incr tie_index
        set loads 0
      }
      [$inst findITerm [$mterm getName]] connect $net
      incr loads
    }
  }
  if {$tie_index != [llength $ties]} {
    error "$prefix uses $tie_index of its [llength $ties] tie-low cells"
  }
}
puts "Tie nets: [llength $tie_nets]"

# Connect the new cells to the rails
global_connect

# Legalize with every other cell locked, which leaves all of them where they are
# The top's legalizer counts the partitions into its rows' use and stops (DPL-0038), so the placement
# check alone confirms the top's new cells legal.
set moved 0
if {$level eq "imb_lane"} {
  set statuses {}
  set placed_before {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst isPlaced] && ![$inst isFixed]} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $new_cells {
    dict set placed_before $inst [$inst getLocation]
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  foreach inst $new_cells {
    if {[$inst getLocation] ne [dict get $placed_before $inst]} {
      incr moved
      puts "[$inst getName] moved by the legalizer to ([join [lmap value [$inst getLocation] {um $value}] {, }])"
    }
  }
}
check_placement
if {$level eq "imb_lane"} {
  puts "Spare cells placed: [llength $new_cells] in [dict size $groups] groups, $moved moved by the legalizer"
} else {
  puts "Spare cells placed: [llength $new_cells] in [dict size $groups] groups, not legalized, placement check passed"
}

# Route the tie nets from their global routes
global_route -end_incremental
puts "Routing [llength $tie_nets] tie nets"
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -droute_end_iter 64
lassign [violations $build/reports/eco_route_drc.rpt] after spares
puts "Router's findings after the ECO: $after, $spares of them on spare cells or tie nets"
if {$after > $before || $spares > 0} {
  error "the ECO's route left violations, listed in $build/reports/eco_route_drc.rpt"
}

# Fill the gaps beside the new cells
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
  puts $changes "removed fill $name"
}
foreach net $tie_nets {
  puts $changes "routed [$net getName]"
}
close $changes

write_db $build/final.odb
write_def $build/final.def

# Report both corners' slack of the merged modes on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_design_area
puts "Setup and hold after the ECO, both corners, on the router's own extraction:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/eco_electrical.rpt
