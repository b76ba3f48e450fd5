# Top input buffer strip

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set strip_right [expr {[$core xMin] + round($west_strip * $dbu)}]

# Index the strip's rows by height
set strip_rows [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 0] < $strip_right} {
    dict set strip_rows [lindex $origin 1] [list [lindex $origin 0] [$row getOrient]]
  }
}
set row_ys [lsort -integer [dict keys $strip_rows]]
set row_step [expr {round($row_height * $dbu)}]

# Pack each lane input's port buffer into the strip row nearest its port, west first
set next_x [dict create]
foreach term [$block getBTerms] {
  if {![string match "in_*" [$term getName]]} {
    continue
  }
  set port_y [lindex [$term getFirstPinLocation] 2]
  foreach iterm [[$term getNet] getITerms] {
    set buffer [$iterm getInst]
    set width [[$buffer getMaster] getWidth]
    set nearest [expr {[lindex $row_ys 0] + (($port_y - [lindex $row_ys 0]) / $row_step) * $row_step}]
    foreach offset {0 1 -1 2 -2 3 -3} {
      set y [expr {$nearest + $offset * $row_step}]
      if {![dict exists $strip_rows $y]} {
        continue
      }
      lassign [dict get $strip_rows $y] row_x orient
      set x [expr {[dict exists $next_x $y] ? [dict get $next_x $y] : $row_x}]
      if {$x + $width <= $strip_right} {
        break
      }
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    dict set next_x $y [expr {$x + $width}]
  }
}

# Fence the strip for the buffers alone, so no other cell's wires cross the partition column
set strip [odb::dbRegion_create $block input_strip]
$strip setRegionType EXCLUSIVE
odb::dbBox_create $strip [$core xMin] [$core yMin] $strip_right [$core yMax]
set strip_group [odb::dbGroup_create $strip input_strip]
foreach term [$block getBTerms] {
  if {[string match "in_*" [$term getName]]} {
    foreach iterm [[$term getNet] getITerms] {
      $strip_group addInst [$iterm getInst]
    }
  }
}

# Stand the clock mux right behind the clk pin, and the datapath's root gate beside it
place_beside_port u_clock_mux.u_cell clk 0
place_beside_port u_root_gate.u_cell clk 10
