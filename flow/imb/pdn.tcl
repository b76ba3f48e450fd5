# Top power grid

# Join the cells' and partitions' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space wide TopMetal2 lines 6 um apart, over the kit's 5 um for runs past 50 um
set tm2_gap 6.0
set strap_width 10.0
set strap_pitch [expr {2 * ($strap_width + $tm2_gap)}]
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]

# Make each net's 40 um collector of two 20 um lines
# The kit wants a slit in TopMetal2 wider than 30 um (Slt.c.TM2), which sign-off's DRC found on 40 um
# rails, so two lines with the usual gap carry the same width of metal.
set collector_line 20.0
set collector_lines 2
set line_pitch [expr {$collector_line + $tm2_gap}]
set collector_band [expr {2 * $collector_lines * $line_pitch}]
set strap_count [expr {int(($core_height - 2 * $collector_band + $tm2_gap) / ($strap_width + $tm2_gap))}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Lay TopMetal1 in the strips beside the partitions
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 20.0 -offset 2.0

# Lay the collector lines, VDD outermost, along the north and south edges
# An offset places a line's centre, and one pitch spans from the south line to the north one.
set line_offsets [dict create]
for {set line 0} {$line < 2 * $collector_lines} {incr line} {
  set net [expr {$line < $collector_lines ? "VDD" : "VSS"}]
  set offset [expr {$line * $line_pitch + $collector_line / 2}]
  dict lappend line_offsets $net $offset
  add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $collector_line \
    -offset $offset -pitch [expr {$core_height - 2 * $offset}] -number_of_straps 2
}

# Lay the TopMetal2 straps between the collector rails, counted in pairs
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $tm2_gap \
  -pitch $strap_pitch -offset [expr {$collector_band + $strap_width / 2}] \
  -number_of_straps [expr {$strap_count / 2}]
# Keep each rail's via stack to four cuts across
# A stack as wide as the 6 um strap cuts the vertical tracks under it at every rail of its net, so the
# strips lost most of their Metal2 and Metal4 tracks, and the top overflowed in global routing.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

# Draw the supply taps, three a net on the north edge and two on the south
# Each tap is a TopMetal2 stub from the net's outer collector line to the die edge, and a supply pin
# over the same shape. VSS lies inside the VDD lines, so each VSS stub passes through a gap cut in both
# VDD lines, with the usual TopMetal2 gap to their ends. A tap's two stubs stand side by side, VDD to
# the west.
set tech [[ord::get_db] getTech]
set tm2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set die [$block getDieArea]
set tap_width 20.0
set tap_offset 25.0
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set vdd_band [expr {$collector_lines * $line_pitch}]
set vss_reach [expr {[lindex [dict get $line_offsets VSS] 0] + $collector_line / 2}]
set vdd_reach $collector_line

# Give a shape in database units from a box in microns
proc box_dbu {x1 y1 x2 y2} {
  return [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]
}

# Cut a net's TopMetal2 wires and TopVia2 cuts out of a window, keeping the parts either side
proc cut_window {net_name x1 y1 x2 y2} {
  lassign [box_dbu $x1 $y1 $x2 $y2] left bottom right top
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] eq $::tm2} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $::tm2} {
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      odb::dbSBox_destroy $box
      lassign $shape box_left box_bottom box_right box_top type
      if {$box_left < $left} {
        odb::dbSBox_create $swire $::tm2 $box_left $box_bottom $left $box_top $type
      }
      if {$box_right > $right} {
        odb::dbSBox_create $swire $::tm2 $right $box_bottom $box_right $box_top $type
      }
    }
  }
}

# Draw a stub on a net's wiring and make it one of the net's supply pins
proc draw_tap {net_name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  lassign [box_dbu $x1 $y1 $x2 $y2] left bottom right top
  odb::dbSBox_create [lindex [$net getSWires] 0] $::tm2 $left $bottom $right $top STRIPE
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $::tm2 $left $bottom $right $top
  $pin setPlacementStatus FIRM
}

set taps [open $build/taps.csv w]
puts $taps "net,layer,x_um,y_um"
foreach {fraction edge} {0.1666667 north 0.5 north 0.8333333 north 0.25 south 0.75 south} {
  set x [expr {$core_left + $fraction * $core_width}]
  set vdd_x [expr {$x - $tap_offset}]
  set vss_x [expr {$x + $tap_offset}]
  if {$edge eq "north"} {
    set vdd_y [list [expr {$core_top - $vdd_reach}] $die_top]
    set vss_y [list [expr {$core_top - $vss_reach}] $die_top]
    set band [list [expr {$core_top - $vdd_band}] $core_top]
  } else {
    set vdd_y [list 0.0 [expr {$core_bottom + $vdd_reach}]]
    set vss_y [list 0.0 [expr {$core_bottom + $vss_reach}]]
    set band [list $core_bottom [expr {$core_bottom + $vdd_band}]]
  }

  # Cut the VDD lines for the VSS stub
  cut_window VDD [expr {$vss_x - $tap_width / 2 - $tm2_gap}] [lindex $band 0] \
    [expr {$vss_x + $tap_width / 2 + $tm2_gap}] [lindex $band 1]

  # Draw both stubs and record each 1 um inside the die edge, where the ring meets it
  foreach net {VDD VSS} stub_x [list $vdd_x $vss_x] stub_y [list $vdd_y $vss_y] {
    draw_tap $net [expr {$stub_x - $tap_width / 2}] [lindex $stub_y 0] [expr {$stub_x + $tap_width / 2}] \
      [lindex $stub_y 1]
    set feed_y [expr {$edge eq "north" ? [lindex $stub_y 1] - 1.0 : [lindex $stub_y 0] + 1.0}]
    puts $taps [format "%s,TopMetal2,%.2f,%.2f" $net $stub_x $feed_y]
    puts [format "Supply tap %s on TopMetal2 at (%.2f, %.2f) um, %s edge" $net $stub_x $feed_y $edge]
  }
}
close $taps
