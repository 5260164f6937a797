# ECO FILLERS
# A filler of the ECO revision goes back where no changed cell now lies over
# its sites.
set block [ord::get_db_block]
set changes [cell_changes $::eco_cells]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
  set box [[$block findInst $name] getBBox]
  dict lappend taken [expr { [$box yMin] / $row_height }] [list [$box xMin] [$box xMax]]
}

set restored 0
set dropped 0
foreach filler $::eco_fillers {
  lassign $filler name master x y orient status
  set master [[ord::get_db] findMaster $master]
  set row [expr { $y / $row_height }]
  set free 1
  if { [dict exists $taken $row] } {
    set right [expr { $x + [$master getWidth] }]
    foreach span [dict get $taken $row] {
      if { $right > [lindex $span 0] && $x < [lindex $span 1] } {
        set free 0
        break
      }
    }
  }
  if { !$free } {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}

# NEW FILL
filler_placement -prefix FECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
  if { [string match FECO_FILL_* [$inst getName]] } {
    incr fillers
  }
}
set out [open $::env(FECO_DIR)/6_fill.txt w]
puts $out "ECO fillers put back: $restored, left out: $dropped, new fillers: $fillers"
close $out
write_db $::env(FECO_DIR)/6_fill.odb
