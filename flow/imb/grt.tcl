# Top antenna diodes at the partitions

# Put a diode beside each partition input and beside each gate that a partition output drives
# The partition's abstract has no antenna values, so a long top wire into or out of it would pass
# the antenna check here and break the rule in the merged GDS.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set strip_group [$block findGroup input_strip]
set strip_right [expr {[[$block getCoreArea] xMin] + round($west_strip * [$block getDefUnits])}]
set diode_count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $lane_master} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $lane} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      # Connect the diode while the net is briefly released, since planned trees are held from change
      set diode [odb::dbInst_create $block $diode_master "lane_diode_$diode_count"]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $held
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diode_count

      # Keep the lane inputs' diodes in the west strip, which is fenced for the port buffers
      if {$x < $strip_right + round(($lane_halo + 1) * [$block getDefUnits])} {
        $strip_group addInst $diode
      }
    }
  }
}
global_connect
detailed_placement
puts "Placed $diode_count antenna diodes at the partitions' pins"
