# CELLS THAT MAY MOVE
# The added and resized cells and their neighbours: cells within 10 um along
# the row, in the same row or the next one up or down. Registers and clock
# tree cells are never neighbours, so the tree and its sinks stay where they are.
set block [ord::get_db_block]
set reach_x [ord::microns_to_dbu 10.0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set clock_cells [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}

set changes [cell_changes $::base_cells]
set movable [dict create]
set reach [dict create]
foreach name [concat [dict get $changes added] [dict get $changes resized]] {
  dict set movable $name 1
  set box [[$block findInst $name] getBBox]
  set row [expr { [$box yMin] / $row_height }]
  foreach near [list [expr { $row - 1 }] $row [expr { $row + 1 }]] {
    dict lappend reach $near [list [expr { [$box xMin] - $reach_x }] [expr { [$box xMax] + $reach_x }]]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $movable $name] || [$inst getPlacementStatus] != "PLACED"
       || [[$inst getMaster] isSequential] || [dict exists $clock_cells $name] } {
    continue
  }
  set box [$inst getBBox]
  set row [expr { [$box yMin] / $row_height }]
  if { ![dict exists $reach $row] } {
    continue
  }
  foreach span [dict get $reach $row] {
    if { [$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1] } {
      dict set movable $name 1
      break
    }
  }
}

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $movable [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# MOVES
set report $::env(ECO_DIR)/3_legalize.txt
set out [open $report w]
puts $out [format "cells free to move: %d (%d added or resized)" [dict size $movable] \
  [expr { [llength [dict get $changes added]] + [llength [dict get $changes resized]] }]]
puts $out "cells moved by legalization (from, to, displacement um):"
set moved 0
dict for {name place} $::hold_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign $place master old_x old_y
  if { $x != $old_x || $y != $old_y } {
    incr moved
    set distance [ord::dbu_to_microns [expr { abs($x - $old_x) + abs($y - $old_y) }]]
    puts $out [format "  %-40s %s -> %s %7.2f" $name [microns [list $old_x $old_y]] [microns [list $x $y]] $distance]
  }
}
puts $out "moved: $moved"
close $out
write_db $::env(ECO_DIR)/3_legalize.odb
