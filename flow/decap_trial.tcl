# Decap trial on a copy of a routed level

source flow/settings.tcl

read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build

# Fill the rows again with the platform's fill list, decap cells included, as its filler step does
if {$::env(DECAP_PLACES) eq ""} {
  remove_fillers
  filler_placement $::env(DECAP_FILL_CELLS)
} else {

  # Put each listed decap in the place of the fill cells it names
  set handle [open $::env(DECAP_PLACES)]
  gets $handle header
  if {$header ne "name,master,x,y,orient,removed"} {
    error "$::env(DECAP_PLACES) starts with '$header', not the decap list's header"
  }
  set added 0
  set removed_count 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name master x y orient removed
    foreach fill_name $removed {
      set fill [$block findInst $fill_name]
      if {$fill eq "NULL"} {
        error "no fill cell $fill_name under $name"
      }
      odb::dbInst_destroy $fill
      incr removed_count
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
  close $handle
  puts "Decap cells placed from the list: $added, for $removed_count fill cells"

  # Fill the gaps beside them with plain fill cells
  filler_placement -prefix ECO4_FILL_ $filler_cells
}
global_connect
check_placement

# Count the spacer cells by master
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  puts "Spacer cells: $master $count"
}

write_db $build/trial.odb
write_def $build/trial.def
