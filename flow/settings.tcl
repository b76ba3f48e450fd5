# Layout settings shared by every stage

set level $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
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
  lappend cell_lefs $::env(LANE_LEF)
  lappend libraries $::env(LANE_LIB)
}

# Scan twins of the synthesized flops
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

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
set signal_layers Metal2-Metal5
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

# Read the slow-corner views
proc read_libraries {} {
  foreach library $::libraries {
    read_liberty $library
  }
}

# Set the wire values and routing layers, and keep repairs off the clock gates and the double-drive flop
proc set_layer_use {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Placement density, a little over each level's use of its free area
set placement_density {imb_lane 0.65 imb 0.75}
