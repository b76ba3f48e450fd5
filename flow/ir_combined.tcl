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

# Solve the net
puts "Solving $net_name"
analyze_power_grid -net $net_name -vsrc $output/$net_name.vsrc -voltage_file $output/$net_name.voltage.csv \
  -error_file $output/$net_name.errors
