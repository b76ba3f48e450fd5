# Planned buffer trees for reset and scan enable

# Largest load of a tree buffer, the kit's fanout limit
set tree_fanout 8

# Buffer of a tree node by the span of the pins it drives
# A node that spans a good part of the partition drives a long wire, so it takes the strongest buffer.
set tree_buffers {200 sg13g2_buf_4 800 sg13g2_buf_8 100000 sg13g2_buf_16}

# Find the net at the root of a tree: the output of the buffer that buffer_ports put on a port, or,
# for a net that a cell of the level drives, the driver's net behind any buffers of a former tree
proc tree_root_net {pin_net} {
  set net $pin_net
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst isDoNotTouch] \
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [[$inst findITerm X] getNet]
      }
    }
  }
  return $net
}

# Take out every buffer below a net that a repair or a former tree put there
proc strip_buffers {root} {
  set names {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] \
        && ![$inst isDoNotTouch]} {
        lappend names [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Give a pin's location in database units
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split points {x y item} into groups of at most the fanout, cutting across the longer side
# Each cut leaves a whole number of full groups on one side, so every group but one is full.
proc split_groups {points} {
  set count [llength $points]
  if {$count <= $::tree_fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
  set cut [expr {(($groups + 1) / 2) * $::tree_fanout}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
    [split_groups [lrange $sorted $cut end]]]
}

# Choose a buffer for a group by the span of its pins and the node's own place
proc tree_buffer {group x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set xs [concat [lmap point $group {lindex $point 0}] $x]
  set ys [concat [lmap point $group {lindex $point 1}] $y]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  foreach {limit master} $::tree_buffers {
    if {$span < $limit} {
      return $master
    }
  }
}

# Build a balanced tree under a root net, level by level from the loads up
# A buffer's output net takes its name with _out, since a netlist cannot hold a net and an instance of
# one name.
# The loads are grouped by place, each group gets a buffer at its centre, and the buffers of one level
# are the loads of the next, until one buffer beside the driver takes the rest. A partition's pin gets
# a buffer of its own beside it, on that last buffer, so that the pin sees a short trunk rather than a
# branch of the top's tree. The cells are placed roughly and legalized with the rest. The tree's cells
# and nets are held from repair, which otherwise sized the upper levels down and strung chains of
# small buffers along their wires, 1.6 ns late at the partition's reset pins.
proc build_fanout_tree {root name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  # Find the driver's place
  set driver_location {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_location [pin_location $iterm]
    }
  }
  foreach bterm [$root getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    set driver_location [list $x $y]
  }

  # Sort the loads into cells and partition pins
  set points {}
  set block_pins {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend block_pins $iterm
    } else {
      lappend points [concat [pin_location $iterm] [list $iterm]]
    }
  }
  set loads [expr {[llength $points] + [llength $block_pins]}]

  # Add a buffer beside each partition pin, just outside the partition
  set created 0
  set held {}
  set trunk {}
  foreach iterm $block_pins {
    lassign [pin_location $iterm] x y
    set box [[$iterm getInst] getBBox]
    set halo [expr {round($::lane_halo * $dbu)}]
    set x [expr {$x >= [$box xMax] ? [$box xMax] + $halo : ($x <= [$box xMin] ? [$box xMin] - $halo : $x)}]
    set pin_name [[$iterm getMTerm] getName]
    set inst_name ${name}_trunk_[[$iterm getInst] getName]
    set master [$db findMaster [lindex $::tree_buffers end]]
    set inst [odb::dbInst_create $block $master $inst_name]
    set net [odb::dbNet_create $block ${inst_name}_out]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $root
    $inst setLocation $x [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend held $inst $net
    lappend trunk [list $x $y [$inst findITerm A]]
    incr created
  }

  # Group level by level until the last buffer can take the rest
  set level 0
  while {1} {
    incr level
    set last [expr {[llength $points] + [llength $trunk] <= $::tree_fanout}]
    if {$last} {
      set groups [list [concat $points $trunk]]
    } else {
      set groups [split_groups $points]
    }
    set next {}
    set index 0
    foreach group $groups {
      if {$last} {
        lassign $driver_location x y
      } else {
        set x [expr {round(double([::tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]]) / [llength $group])}]
        set y [expr {round(double([::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]) / [llength $group])}]
      }
      set master [$db findMaster [tree_buffer $group $x $y]]
      set inst [odb::dbInst_create $block $master ${name}_tree_${level}_$index]
      set net [odb::dbNet_create $block ${name}_tree_${level}_${index}_out]
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm X] connect $net
      [$inst findITerm A] connect $root
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend held $inst $net
      lappend next [list $x $y [$inst findITerm A]]
      incr index
      incr created
    }
    set points $next
    if {$last} {
      break
    }
  }
  foreach object [concat $held [list $root]] {
    $object setDoNotTouch 1
  }
  puts "Built the tree of $name: $created buffers, $level levels over $loads loads,\
    [llength $block_pins] partition pins on a trunk"
  return $level
}

# Report the buffer levels between a root net and its deepest load, and the loads' count
proc report_tree_depth {name root} {
  set depth 0
  set loads 0
  set level_nets [list $root]
  while {[llength $level_nets] > 0} {
    set next {}
    foreach net $level_nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        } else {
          incr loads
        }
      }
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set level_nets $next
  }
  puts "Tree of $name: $loads loads, $depth buffer levels below [$root getName]"
}
