# Decap ECO on a routed level

source flow/settings.tcl

# Read the released level
read_db $::env(RELEASE_DB)
file mkdir $build/reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um2 {value} {
  return [format %.1f [expr {double($value) / $::dbu / $::dbu}]]
}

# Count the router's own findings on the release, to tell the ECO's from those it started with
# The top's TopMetal1 bridges over the partitions' supply pins are findings of this kind, and
# sign-off's rule decks pass them.
proc findings {report} {
  set handle [open $report]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}
detailed_route -check_only -output_drc $build/reports/eco_drc_before.rpt
set before [findings $build/reports/eco_drc_before.rpt]
puts "Router's findings on the release: $before"

# Note every logic cell's master and place, and every net's wiring, to compare afterwards
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::filler_cells}]
}
set base {}
set fill_names {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    dict set fill_names [$inst getName] 1
  } else {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}

proc wiring {} {
  set marks {}
  foreach net [$::block getNets] {
    set mark {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire length]} {incr index} {
        lappend mark [$wire getOpcode $index] [$wire getData $index]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend mark $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set marks [$net getName] [list [$net getSigType] $mark]
  }
  return $marks
}
set wiring_before [wiring]

proc outline {} {
  set die [$::block getDieArea]
  set core [$::block getCoreArea]
  set pins {}
  foreach term [$::block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] \
    [$core yMax] $pins]
}
set outline_before [outline]
puts "Logic, clock tree and spare cells kept: [dict size $base], nets noted: [dict size $wiring_before]"

# Replace the named fill cells by the decaps
set handle [open $::env(DECAP_PLACES)]
gets $handle header
if {$header ne "name,master,x,y,orient,removed"} {
  error "$::env(DECAP_PLACES) starts with '$header', not the decap list's header"
}
set decaps {}
set decap_names {}
set removed_fill {}
set decap_area 0
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "unread line of $::env(DECAP_PLACES): $line"
  }
  lassign $fields name master_name x y orient removed
  foreach fill_name $removed {
    set fill [$block findInst $fill_name]
    if {$fill eq "NULL"} {
      error "no fill cell $fill_name under $name"
    }
    if {![is_fill $fill]} {
      error "$fill_name under $name is a [[$fill getMaster] getName], not a fill cell"
    }
    lappend removed_fill $fill_name
    odb::dbInst_destroy $fill
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || ![string match sg13g2_decap_* $master_name]} {
    error "$name: $master_name is not a decap cell of the library"
  }
  if {![dict exists {N R0 FS MX S R180 FN MY} $orient]} {
    error "$name: orientation $orient is not one of N, FS, S, FN"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "could not add $name, whose name may be taken"
  }
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend decaps $inst
  dict set decap_names $name 1
  set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight]}]
}
close $handle
if {[llength $decaps] == 0} {
  error "$::env(DECAP_PLACES) lists no decap"
}
puts "Decaps read: [llength $decaps], [um2 $decap_area] um2, for [llength $removed_fill] fill cells"

# Tie the decaps to the rails, and fill what they leave free
global_connect
filler_placement $filler_cells
set added_fill {}
set fill_count 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fill_count
    if {![dict exists $fill_names [$inst getName]]} {
      lappend added_fill $inst
    }
  }
}
global_connect
check_placement

# Check that every decap's supply pins are on the supply nets
set supply_faults 0
foreach inst $decaps {
  foreach {pin kind} {VDD POWER VSS GROUND} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getName] ne $pin || [$net getSigType] ne $kind} {
      puts "[$inst getName] $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      incr supply_faults
    }
  }
}
if {$supply_faults > 0} {
  error "$supply_faults decap supply pins are off the rails"
}
puts "Decap supply pins on VDD and VSS: [expr {2 * [llength $decaps]}]"

# Show that no logic cell changed and no net's wiring, supply or signal, was touched
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst] || [dict exists $decap_names $name]} {
    continue
  }
  if {![dict exists $base $name]} {
    puts "cell $name is new"
    incr changed
  } elseif {[dict get $base $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]} {
    puts "cell $name changed"
    incr changed
  }
}
set kept [expr {[llength [$block getInsts]] - [llength $decaps] - $fill_count}]
if {$changed > 0 || $kept != [dict size $base]} {
  error "logic cells changed: $changed differ, $kept kept of [dict size $base]"
}
set rewired {}
set wiring_after [wiring]
dict for {name mark} $wiring_after {
  if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $mark} {
    lappend rewired $name
  }
}
if {[llength $rewired] > 0 || [dict size $wiring_after] != [dict size $wiring_before]} {
  error "the wiring of [llength $rewired] nets changed: [lrange $rewired 0 9]"
}
if {[outline] ne $outline_before} {
  error "the outline, core or pins changed"
}
puts "Unchanged: [dict size $base] logic cells, the wiring of [dict size $wiring_after] nets, outline and pins"

# Count the router's findings again, with the decaps' Metal1 in place
detailed_route -check_only -output_drc $build/reports/eco_drc_after.rpt
set after [findings $build/reports/eco_drc_after.rpt]
puts "Router's findings after the ECO: $after, on the release: $before"
if {$after > $before} {
  error "the decaps added router findings, listed in $build/reports/eco_drc_after.rpt"
}

# Record the added decaps and the exchanged fill
set changes [open $build/eco_changes.txt w]
foreach inst $decaps {
  lassign [$inst getLocation] x y
  puts $changes "added [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
foreach name $removed_fill {
  puts $changes "removed fill $name"
}
foreach inst $added_fill {
  puts $changes "added fill [$inst getName] [[$inst getMaster] getName]"
}
close $changes

write_db $build/final.odb
write_def $build/final.def

set counts {}
foreach inst $decaps {
  dict incr counts [[$inst getMaster] getName]
}
puts "Decap cells on $level: [llength $decaps] ([join [lmap {master count} $counts {string cat $master " " $count}] {, }]), [um2 $decap_area] um2"
puts "Fill cells: [llength $removed_fill] removed, [llength $added_fill] placed again"
