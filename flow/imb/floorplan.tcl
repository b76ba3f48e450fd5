# Top floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the top's own cell area, each flop counted as its scan twin
set cell_area 0.0
set lane_by_name [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $lane_master} {
    dict set lane_by_name [$inst getName] $inst
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set lanes {}
foreach name [lsort -dictionary [dict keys $lane_by_name]] {
  lappend lanes [dict get $lane_by_name $name]
}
if {[llength $lanes] != 4} {
  error "expected 4 $lane_master instances, found [llength $lanes]"
}
set lane_width [expr {double([[[lindex $lanes 0] getMaster] getWidth]) / $dbu}]
set lane_height [expr {double([[[lindex $lanes 0] getMaster] getHeight]) / $dbu}]

# Solve the core height for 66% of the core less the column, die at 1.6:1
# The column spans the core height, so the free area is (core width - column width) * core height.
# Half a row above and below the column keeps every partition edge between two rails.
set utilization 0.66
set aspect 1.6
set channel_max 30.0
set column_width [expr {$lane_width + 2 * $lane_halo}]
set free_area [expr {$cell_area / $utilization}]
set b [expr {2 * $aspect * $die_margin_y - 2 * $die_margin_x - $column_width}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $aspect * $free_area)) / (2 * $aspect)}]
set channel [expr {($core_height - 4 * $lane_height - $row_height) / 3}]
set channel [expr {round($channel / $row_height) * $row_height}]
if {$channel > $channel_max} {
  puts "Channels held to $channel_max um, so the top's utilization falls below 66%"
  set channel [expr {floor($channel_max / $row_height) * $row_height}]
} elseif {$channel < 0} {
  puts "Partitions abut, so the top's utilization rises above 66%"
  set channel 0.0
}
set core_height [expr {4 * $lane_height + 3 * $channel + $row_height}]
set die_height [expr {$core_height + 2 * $die_margin_y}]

# Solve the core width for 66% once the column has fixed the height
# Rounding the width from the aspect instead lands on 64.6% or 67.7%, a step of one channel apart, so
# the aspect is left to land near 1.6, where the floorplan check holds it.
set core_width [expr {round(($free_area / $core_height + $column_width) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
puts [format "Top die %.2f x %.2f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
set east_strip [expr {$core_width - $west_strip - $column_width}]
puts [format "Top core %.2f x %.2f um for %.0f um2 of cells, channels %.2f um, strips %.2f and %.2f um, utilization %.1f%%" \
  $core_width $core_height $cell_area $channel $west_strip $east_strip \
  [expr {100 * $cell_area / (($core_width - $column_width) * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
    [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# Lay tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Stack the partitions in a column on the west, u_lane0 at the north
set lane_x [expr {$die_margin_x + $west_strip + $lane_halo}]
set lane_y {}
set y [expr {$die_margin_y + $core_height - $row_height / 2 - $lane_height}]
foreach inst $lanes {
  place_macro -macro_name [$inst getName] -location [list $lane_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend lane_y $y
  set y [expr {$y - $lane_height - $channel}]
}

# Keep cells out of the halos and the plain channels
cut_rows -halo_width_x $lane_halo -halo_width_y [expr {$channel / 2 + $row_height}]

# Close Metal1 and TopMetal1 over the channels, so the strips' rails and straps stop at the column
foreach layer {Metal1 TopMetal1} {
  foreach upper [lrange $lane_y 1 end] {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
      [expr {round(($lane_x - $lane_halo) * $dbu)}] [expr {round(($upper + $lane_height) * $dbu)}] \
      [expr {round(($lane_x + $lane_width + $lane_halo) * $dbu)}] \
      [expr {round(($upper + $lane_height + $channel) * $dbu)}]
  }
}

# Face each lane input port to its partition pin, and spread each lane's outputs beside it
foreach inst $lanes y $lane_y {
  set lane [string range [$inst getName] end end]
  set outputs {}
  foreach {port width} {data 32 slot 2 valid 1 type 1} {
    for {set bit 0} {$bit < $width} {incr bit} {
      set top_bit [expr {$lane * $width + $bit}]
      set lane_pin [expr {$width > 1 ? "in_$port\[$bit\]" : "in_$port"}]
      set mpin [lindex [[[$inst getMaster] findMTerm $lane_pin] getMPins] 0]
      set shape [lindex [$mpin getGeometry] 0]
      set pin_y [expr {$y + ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
      place_pin -pin_name "in_$port\[$top_bit\]" -layer $pin_layer_horizontal \
        -location [list 0 $pin_y] -force_to_die_boundary
      lappend outputs "out_$port\[$top_bit\]"
    }
  }
  place_pins_along [lreverse $outputs] east [expr {$y + $row_height}] [expr {$y + $lane_height - $row_height}]
}

# Bring the clock and reset in at mid-height on the east edge
set middle [expr {$die_height / 2}]
place_pins_along {rst_n clk} east [expr {$middle - $row_height}] [expr {$middle + $row_height}]

# Spread the test pins along the south edge below the east strip
set east_x [expr {$lane_x + $lane_width + $lane_halo}]
place_pins_along [ports_matching {test_clk test_mode scan_en scan_in* scan_out*}] south \
  $east_x [expr {$die_width - $die_margin_x}]
check_pins_placed
