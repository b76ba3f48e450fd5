# Static IR drop of one supply net of the top and its partitions together

set output $::env(IR_BUILD)
set net_name $::env(NET)
set_thread_count $::env(THREADS)

# Read the flat supply network
puts "Reading $::env(MERGED_DEF) for $net_name"
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(MERGED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "IR-FAIL no net $net_name"
  exit 1
}

# List the resistances the solver takes
# No set_layer_rc is given, so the solver takes the technology LEF's values, as sign-off does.
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts [format "Resistance of %s: %g ohm %s" [$layer getName] [$layer getResistance] \
      [expr {[$layer getType] eq "CUT" ? "per cut" : "per square"}]]
  }
}

# Check that every supply pin is on a net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      puts "Supply pin [$iterm getName] is on no net"
    }
  }
}
if {$open_pins > 0} {
  puts "IR-FAIL $open_pins supply pins are on no net"
  exit 1
}

# Record the net's TopMetal wires for the maps
set file [open $output/$net_name.top_metal.csv w]
puts $file "layer,x1_um,y1_um,x2_um,y2_um"
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
      puts $file [format "%s,%.3f,%.3f,%.3f,%.3f" [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $file

# Feed the net at its taps, each over the width of the wire under it
set sources {}
set taps [open $::env(TAPS)]
gets $taps
while {[gets $taps line] >= 0} {
  lassign [split $line ,] tap_net layer_name x y
  if {$tap_net ne $net_name} {
    continue
  }
  set layer [$tech findLayer $layer_name]
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set width 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin]
          && $point_y <= [$box yMax]} {
        set width [expr {max($width, min([$box getDX], [$box getDY]))}]
      }
    }
  }
  if {$width == 0} {
    puts "IR-FAIL supply tap $net_name at ($x, $y) um is on no $layer_name wire of $net_name"
    exit 1
  }
  set size [expr {double($width) / $dbu}]
  lappend sources [list $x $y $size]
  puts [format "Supply tap %s at (%.2f, %.2f) um on a %.2f um %s wire" $net_name $x $y $size $layer_name]
}
close $taps
if {[llength $sources] == 0} {
  puts "IR-FAIL no supply tap for $net_name"
  exit 1
}

# Set the rails' voltages
# The ground net's currents are taken from the power net's voltage, so both are set.
set supply_volts $::env(SUPPLY_VOLTS)
foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER {
      set_pdnsim_net_voltage -net [$supply getName] -voltage $supply_volts
    }
    GROUND {
      set_pdnsim_net_voltage -net [$supply getName] -voltage 0
    }
  }
}
set source_volts [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0}]
set file [open $output/$net_name.vsrc w]
foreach source $sources {
  puts $file [format "%.3f,%.3f,%.3f,%g" {*}$source $source_volts]
}
close $file

# Give each instance its sign-off power times the scale
set power_scale $::env(POWER_SCALE)
set watts [dict create]
set table [open $::env(POWER_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $table
set given 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [expr {[dict get $watts $name] * $power_scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
    incr given
  }
}
if {$given != [dict size $watts]} {
  puts "IR-FAIL [expr {[dict size $watts] - $given}] instances of the power table are not in the layout"
  exit 1
}
puts [format "Power given to %d instances: %.6f mW" $given [expr {$total * 1e3}]]

# Write the net's wires, vias and macro supply pins for the current density check
# A via's box is the union of its layers' boxes, and its cuts are counted from its definition.
set current_options {}
if {[info exists ::env(EM_SHAPES)]} {
  set file [open $::env(EM_SHAPES) w]
  puts $file "kind,layer,bottom,top,x1_um,y1_um,x2_um,y2_um,cuts,owner"
  set wires 0
  set vias 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      if {![$box isVia]} {
        puts $file [format "wire,%s,,,%.3f,%.3f,%.3f,%.3f,0," [[$box getTechLayer] getName] {*}$corners]
        incr wires
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      # Write the via's metal boxes too, since the solver draws resistors inside them
      lassign [$box getViaXY] via_x via_y
      set cuts 0
      set cut_layer ""
      set metals {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
          continue
        }
        if {[lsearch -exact $metals [$layer getName]] < 0} {
          lappend metals [$layer getName]
        }
        puts $file [format "enclosure,%s,,,%.3f,%.3f,%.3f,%.3f,0," [$layer getName] \
          [expr {double($via_x + [$shape xMin]) / $dbu}] [expr {double($via_y + [$shape yMin]) / $dbu}] \
          [expr {double($via_x + [$shape xMax]) / $dbu}] [expr {double($via_y + [$shape yMax]) / $dbu}]]
      }
      if {$cuts == 0 || [llength $metals] != 2} {
        puts "IR-FAIL via [$via getName] at ([lindex $corners 0], [lindex $corners 1]) um has $cuts cuts and layers $metals"
        exit 1
      }
      set metals [lsort -command {apply {{a b} {
        expr {[[[ord::get_db_tech] findLayer $a] getRoutingLevel] - [[[ord::get_db_tech] findLayer $b] getRoutingLevel]}
      }}} $metals]
      puts $file [format "via,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%d,%s" $cut_layer {*}$metals {*}$corners $cuts [$via getName]]
      incr vias
    }
  }

  # Add the supply pins of the macros, whose shapes the solver takes into the grid
  set pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      puts "IR-FAIL macro [$inst getName] stands in [$inst getOrient], and only R0 is read"
      exit 1
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          puts $file [format "pin,%s,,,%.3f,%.3f,%.3f,%.3f,0,%s" [[$shape getTechLayer] getName] \
            [expr {double($origin_x + [$shape xMin]) / $dbu}] [expr {double($origin_y + [$shape yMin]) / $dbu}] \
            [expr {double($origin_x + [$shape xMax]) / $dbu}] [expr {double($origin_y + [$shape yMax]) / $dbu}] \
            [string map {\\ {}} [$inst getName]]]
          incr pins
        }
      }
    }
  }
  close $file
  puts "Shapes of $net_name: $wires wires, $vias vias, $pins macro pin shapes"
  set current_options [list -enable_em -em_outfile $::env(EM_CURRENTS)]
}

# Solve the net
puts "Solving $net_name"
analyze_power_grid -net $net_name -vsrc $output/$net_name.vsrc -voltage_file $output/$net_name.voltage.csv \
  -error_file $output/$net_name.errors {*}$current_options

# Write the solved network as a SPICE deck for the dynamic analysis
if {[info exists ::env(PG_SPICE)]} {
  write_pg_spice -net $net_name -vsrc $output/$net_name.vsrc $::env(PG_SPICE)
  puts "Wrote the network of $net_name to $::env(PG_SPICE)"
}
