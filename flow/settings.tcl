# Layout settings shared by every stage

set level $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set extraction_rules $platform/IHP_rcx_patterns.rules
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $sram_views/lef/$sram_master.lef]

# Corner of the session, slow unless a stage asks for another
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set libraries [list \
  $platform/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib \
  $sram_views/lib/${sram_master}_[dict get $sram_corners $corner].lib]

# Partition views at the top
set lane_master imb_lane
if {$level eq "imb"} {
  lappend cell_lefs $::env(LANE_VIEWS).lef
  lappend libraries $::env(LANE_VIEWS)_$corner.lib
}

# Scan twins of the synthesized flops
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Scan chain ports, input then output, and the synchronizer stages that no chain may end on
# Stage names are matched as regular expressions, since the netlist escapes their brackets.
set scan_ports {}
foreach bit [dict get {imb_lane {0 1 2 3} imb {16 17 18 19}} $level] {
  lappend scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set synchronizer_first_stages {{^u_reset_sync\.stage\\?\[0\\?\]}}

# Partition's TopMetal1 straps, VDD and VSS in turn with gaps as wide as the straps
set lane_strap_width 10.0
set lane_strap_offset 10.0

# Rows and margins
set site CoreSite
set row_height 3.78
set site_width 0.48
set die_margin_x [expr {10 * $site_width}]
set die_margin_y $row_height

# Top's input buffer strip and the keep-out beside each partition
set west_strip 20.16
set lane_halo 4.8

# Layers
# Clock trunks keep to the two upper signal layers, whose lower resistance takes about 0.15 ns off the
# partition's insertion delay.
set signal_layers Metal2-Metal5
set clock_trunk_layers Metal4-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# List the ports that match each pattern, in pattern order and bit order
proc ports_matching {patterns} {
  set names {}
  set ports [lmap term [[ord::get_db_block] getBTerms] {$term getName}]
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Place ports evenly along a stretch of one die edge, the first nearest the stretch's start
proc place_pins_along {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set step [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {
        set location [list [expr {double([$die xMin]) / $dbu}] $position]
        set layer $::pin_layer_horizontal
      }
      east {
        set location [list [expr {double([$die xMax]) / $dbu}] $position]
        set layer $::pin_layer_horizontal
      }
      south {
        set location [list $position [expr {double([$die yMin]) / $dbu}]]
        set layer $::pin_layer_vertical
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Stop where a port has no place
proc check_pins_placed {} {
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
      error "port [$term getName] has no place on the edges"
    }
  }
}

# Read the views of the session's corner
proc read_libraries {} {
  foreach library $::libraries {
    read_liberty $library
  }
}

# Read the slow and fast views together, for the stages that repair setup and hold
proc read_repair_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner \
      $::platform/lib/sg13g2_stdcell_[dict get $::stdcell_corners $corner].lib
    read_liberty -corner $corner \
      $::sram_views/lib/${::sram_master}_[dict get $::sram_corners $corner].lib
    if {$::level eq "imb"} {
      read_liberty -corner $corner $::env(LANE_VIEWS)_$corner.lib
    }
  }
}

# Keep the buffer that buffer_ports put on each port, which later repairs would otherwise take out
# The port's own net is held too, since a repair that splits a buffered net's loads can otherwise
# move a load onto the port side of the buffer (seen on in_valid and its clock gate).
proc keep_port_buffers {} {
  set kept 0
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set buffered 1
        if {![$inst isDoNotTouch]} {
          set_dont_touch [get_cells [$inst getName]]
          incr kept
        }
      }
    }
    if {$buffered && [llength [$net getITerms]] == 1} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  puts "Kept $kept port buffers and their port nets from repair"
}

# Give the names of the port nets that keep_port_buffers holds
proc held_port_nets {} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

# Place a clock cell in the core row nearest a port, the given distance inside the core edge
# The cell is fixed, so that placement builds the logic around it and the tree starts from it.
proc place_beside_port {inst_name port_name inset} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  lassign [[$block findBTerm $port_name] getFirstPinLocation] found port_x port_y
  set core [$block getCoreArea]
  set nearest NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$port_x < [$box xMin] - $dbu * 50 || $port_x > [$box xMax] + $dbu * 50} {
      continue
    }
    if {$nearest eq "NULL" || abs([$box yMin] - $port_y) < abs([[$nearest getBBox] yMin] - $port_y)} {
      set nearest $row
    }
  }
  set row_box [$nearest getBBox]
  set width [[$inst getMaster] getWidth]
  set step [expr {round($::site_width * $dbu)}]
  set offset [expr {round($inset * $dbu / $step) * $step}]
  if {$port_x >= [$core xMax]} {
    set x [expr {[$row_box xMax] - $offset - $width}]
  } else {
    set x [expr {[$row_box xMin] + $offset}]
  }
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at (%.2f, %.2f) um beside %s" $inst_name [expr {double($x) / $dbu}] \
    [expr {double([$row_box yMin]) / $dbu}] $port_name]
}

# Set the wire values and routing layers, and keep repairs off the clock gates and the double-drive flop
# The vias take the technology LEF's resistance per cut, as sign-off does, over the platform's values,
# which are ten times lower. With those, routed paths through long wires read up to 0.28 ns better
# here than at sign-off.
proc set_layer_use {} {
  source $::platform/setRC.tcl
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Placement density, a little over each level's use of its free area
set placement_density {imb_lane 0.65 imb 0.75}

# Clock tree cells
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Hold margin of every repair, which the SRAM inputs need at sign-off
set hold_margin 0.1

# Setup margin of the repair on global routes, for what detailed routing took from the reset tree
set route_setup_margin 0.1

# Global routing capacity held back for the detailed router, most on the crowded lower layers
# Holding back more left the top's narrow east strip short of vertical tracks.
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp

# Fill cells, without decap cells
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
