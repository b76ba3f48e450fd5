# Top repair cells in the west strip

# Move the buffers that repair put on the lane inputs into the west strip
# The strip is fenced for the lane inputs' port buffers, and a buffer that repair adds joins no
# group, so legalisation moved the hold buffers of eight lane inputs out of the fence to the nearest
# free row, 2.6 mm away in the east strip. Those inputs then ran there and back along a channel on
# Metal5. Each such buffer joins the strip's group and starts beside its partition pin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strip_group [$block findGroup input_strip]
set strip_right [expr {[[$block getCoreArea] xMin] + round($west_strip * $dbu)}]
set moved 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $lane_master} {
    continue
  }
  foreach iterm [$lane getITerms] {
    if {![string match "in_*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set net [$iterm getNet]

    # Walk back from the pin to the port buffer, taking every ungrouped buffer on the way
    while {1} {
      set driver [lindex [lmap load [$net getITerms] {
        expr {[$load isOutputSignal] ? $load : [continue]}
      }] 0]
      if {$driver eq ""} {
        break
      }
      set buffer [$driver getInst]
      if {[$buffer getGroup] ne "NULL"} {
        break
      }
      $strip_group addInst $buffer
      set width [[$buffer getMaster] getWidth]
      $buffer setLocation [expr {$strip_right - $width}] $pin_y
      $buffer setPlacementStatus PLACED
      incr moved
      set input [lindex [lmap pin [$buffer getITerms] {
        expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
      }] 0]
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
  }
}
puts "Repair buffers on the lane inputs moved into the west strip: $moved"
