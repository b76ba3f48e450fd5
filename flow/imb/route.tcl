# Top TopMetal1 bridges

# Bridge the partitions' TopMetal1 straps across the channels
# TopMetal2 runs east-west, so current from the edge taps reaches the middle partitions only through
# TopMetal1 running north-south. Each supply strap is joined to the same strap of the partition
# below it, so that the column's straps run as one from the north collector lines to the south ones.
# The bridges are drawn on the routed layout, since no signal uses TopMetal1, and the signal wiring
# then stays as it was. With bridges in the grid from the floorplan on, the router's result moved.
set block [ord::get_db_block]
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set lane_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    if {[$inst getOrient] ne "R0"} {
      error "bridges expect $lane_master upright, [$inst getName] is [$inst getOrient]"
    }
    lappend lane_instances [list [lindex [$inst getLocation] 1] $inst]
  }
}
set lane_instances [lmap entry [lsort -integer -index 0 $lane_instances] {lindex $entry 1}]

set bridges 0
foreach lower [lrange $lane_instances 0 end-1] upper [lrange $lane_instances 1 end] {
  lassign [$lower getLocation] lower_x lower_y
  lassign [$upper getLocation] upper_x upper_y
  if {$lower_x != $upper_x} {
    error "bridges expect the partitions in one column, [$lower getName] and [$upper getName] differ"
  }
  foreach mterm [[$lower getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set swire [lindex [[$block findNet [$mterm getName]] getSWires] 0]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $tm1} {
          continue
        }
        set bottom [expr {$lower_y + [$box yMax]}]
        set top [expr {$upper_y + [$box yMin]}]
        if {$top <= $bottom} {
          continue
        }
        odb::dbSBox_create $swire $tm1 [expr {$lower_x + [$box xMin]}] $bottom \
          [expr {$lower_x + [$box xMax]}] $top STRIPE
        incr bridges
      }
    }
  }
}
puts "TopMetal1 bridges across [expr {[llength $lane_instances] - 1}] channels: $bridges"
