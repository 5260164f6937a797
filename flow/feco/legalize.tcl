# LEGALIZE
# Only the cells that this ECO added or resized may move, onto free sites
# near where they were put.
set block [ord::get_db_block]
set changes [cell_changes $::eco_cells]
set movable [concat [dict get $changes added] [dict get $changes resized]]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [$inst getName] ni $movable } {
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
set report $::env(FECO_DIR)/4_legalize.txt
set out [open $report w]
puts $out "cells free to move: [llength $movable]"
puts $out "cells moved by legalization (from, to, displacement um):"
set moved 0
set moved_eco 0
set farthest 0.0
dict for {name place} $::repair_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign $place master old_x old_y
  if { $x != $old_x || $y != $old_y } {
    incr moved
    incr moved_eco [dict exists $::eco_cells $name]
    set distance [ord::dbu_to_microns [expr { abs($x - $old_x) + abs($y - $old_y) }]]
    set farthest [expr { max($farthest, $distance) }]
    puts $out [format "  %-40s %s -> %s %7.2f" $name [microns [list $old_x $old_y]] [microns [list $x $y]] $distance]
  }
}
puts $out [format "moved: %d, farthest %.2f um; cells of the ECO revision among them: %d" $moved $farthest $moved_eco]
close $out
write_db $::env(FECO_DIR)/4_legalize.odb
