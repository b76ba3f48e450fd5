# Switching windows of one level

source flow/settings.tcl
set failures {}

# Read the level's layout with sign-off's typical parasitics and the functional constraints
read_libraries
read_db $build/final.odb
read_spef $::env(SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Time with nominal delays
# The constraints' 5% derates bound setup and hold, and would only widen every window here.
foreach edge {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$edge 1.0 -$kind
  }
}

# Check that every loaded net has its wires
# A spare cell's open output has no net, and a driver without loads has no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  error "no annotation count in the parasitics report"
}
if {$partial > 0} {
  lappend failures "$partial drivers with part of their wires"
}
set block [ord::get_db_block]
set unloaded 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {![regexp {^ +(\S+)$} $line -> driver]} {
    error "unparsed line in the parasitics report: $line"
  }
  set iterm [$block findITerm $driver]
  if {$iterm eq "NULL"} {
    set term [$block findBTerm $driver]
    if {$term eq "NULL"} {
      error "no pin or port $driver"
    }
    set net [$term getNet]
  } else {
    set net [$iterm getNet]
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    incr unloaded
  } elseif {[llength $failures] < 20} {
    lappend failures "loaded net without parasitics at $driver"
  }
}
puts "Drivers without parasitics: $unannotated, of which $unloaded have no loads"
if {$unannotated > $unloaded} {
  lappend failures "[expr {$unannotated - $unloaded}] loaded nets without parasitics"
}

# Give a pin's earliest and latest arrival over both edges, or nothing where no clock reaches it
proc pin_window {pin {edges {rise fall}}} {
  set early {}
  set late {}
  foreach edge $edges {
    set min [get_property $pin arrival_min_$edge]
    set max [get_property $pin arrival_max_$edge]
    # A pin that no clock reaches reads INF
    if {![string is double -strict $min] || ![string is double -strict $max] \
      || abs($min) > 1e6 || abs($max) > 1e6} {
      continue
    }
    if {$early eq "" || $min < $early} {
      set early $min
    }
    if {$late eq "" || $max > $late} {
      set late $max
    }
  }
  if {$early eq ""} {
    return {}
  }
  return [list $early $late]
}

# Merge pin windows into one
proc union {windows} {
  set early {}
  set late {}
  foreach window $windows {
    if {[llength $window] == 0} {
      continue
    }
    lassign $window low high
    if {$early eq "" || $low < $early} {
      set early $low
    }
    if {$late eq "" || $high > $late} {
      set late $high
    }
  }
  if {$early eq ""} {
    return {}
  }
  return [list $early $late]
}

# Tell whether a pin is held at a constant
proc held {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Write one row per cell
set partition_master $lane_master
set physical {sg13g2_fill_* fill sg13g2_decap_* decap sg13g2_antenna* antenna sg13g2_tie* tie}
set table [open $::env(WINDOWS) w]
puts $table "instance,master,kind,early_ns,late_ns,reason"
set count 0
set start [clock milliseconds]
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set library_cell [get_lib_cells -quiet */$master]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  set kind ""
  set window {}
  set reason ""
  incr count

  # Partition copies at the top, by the arrival at their clock pin
  if {$master eq $partition_master} {
    set window [pin_window [get_pins $name/clk] rise]
    if {[llength $window] == 0} {
      lappend failures "no clock arrival at $name/clk"
      continue
    }
    puts $table [format "%s,%s,partition,%.4f,%.4f," $name $master {*}$window]
    continue
  }

  # Fill, antenna and tie cells
  foreach {pattern label} $physical {
    if {[string match $pattern $master]} {
      set kind inactive
      set reason $label
    }
  }
  if {$library_cell eq "" && $kind eq ""} {
    lappend failures "no view of $master for $name"
    continue
  }

  if {$kind ne ""} {
    # Nothing to time
  } elseif {[get_property $library_cell is_memory]} {
    # SRAMs, from the clock edge to the last data output
    set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    set clock [union [lmap pin $clock_pins {pin_window $pin rise}]]
    set data [union [lmap pin $outputs {pin_window $pin}]]
    if {[llength $clock] == 0 || [llength $data] == 0} {
      lappend failures "SRAM $name without a clock or output arrival"
      continue
    }
    set kind sram
    set window [list [lindex $clock 0] [lindex $data 1]]
  } elseif {[get_property $library_cell is_sequential] && ![get_property $library_cell is_clock_gate]} {
    # Registers, from the clock edge to the last output edge
    set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    set clock [union [lmap pin $clock_pins {pin_window $pin rise}]]
    if {[llength $clock_pins] == 0} {
      lappend failures "register $name has no clock pin"
      continue
    }
    if {[llength $clock] == 0} {
      if {[llength [lsearch -all -inline -not [lmap pin $clock_pins {held $pin}] 1]] == 0} {
        set kind inactive
        set reason "clock tied"
      } else {
        lappend failures "register $name has no clock arrival"
        continue
      }
    } else {
      set data [union [lmap pin $outputs {pin_window $pin}]]
      if {[llength $data] == 0} {
        lappend failures "register $name has no output arrival"
        continue
      }
      set kind register
      set window [list [lindex $clock 0] [lindex $data 1]]
    }
  } else {
    # Clock tree cells and gates, then logic
    set on_clock 0
    foreach pin $outputs {
      if {[llength [get_property $pin clocks]] > 0} {
        set on_clock 1
      }
    }
    # A clock cell's window is its output's rising edge, and the solver adds the falling edge half a
    # period later, so the window spans one edge's spread and not the whole high phase.
    set is_clock [expr {$on_clock || [get_property $library_cell is_clock_gate]}]
    set window [union [lmap pin $outputs {pin_window $pin [expr {$is_clock ? "rise" : "rise fall"}]}]]
    if {[llength $window] > 0} {
      set kind [expr {$is_clock ? "clock" : "logic"}]
    } elseif {$on_clock} {
      lappend failures "clock cell $name has no output arrival"
      continue
    } else {
      # An output without an arrival is expected only where the case analysis or a tie holds it, or
      # where no timed input reaches it.
      set kind inactive
      set live_inputs [lsearch -all -inline -not [lmap pin $inputs {held $pin}] 1]
      set timed_inputs [lmap pin $inputs {expr {[llength [pin_window $pin]] > 0}}]
      if {[llength $live_inputs] == 0} {
        set reason "inputs held"
      } elseif {[llength [lsearch -all -inline -not [lmap pin $outputs {held $pin}] 1]] == 0} {
        set reason "output held"
      } elseif {1 in $timed_inputs} {
        lappend failures "$name has a timed input and no output arrival"
        continue
      } else {
        set reason "no timed input"
      }
    }
  }

  if {[llength $window] == 0} {
    puts $table "$name,$master,$kind,,,$reason"
  } else {
    puts $table [format "%s,%s,%s,%.4f,%.4f,%s" $name $master $kind {*}$window $reason]
  }
}
close $table
puts [format "Wrote %d cells to %s in %.1f s" $count $::env(WINDOWS) \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

# Give the result in one line
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "WINDOWS-FAIL $failure"
  }
  puts "switching windows: $level: FAIL, [llength $failures] findings"
  exit 1
}
puts "switching windows: $level: pass"
