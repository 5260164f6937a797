# SITES
# The site nearest to a point for an instance, in the row nearest to the
# point that holds it whole and outside every fence but that of its own
# group, as {x y orient} in database units. Rows are cut around the macros,
# so a point inside a macro's halo goes to the first row beside it.
proc nearest_site { inst x y } {
  set width [[$inst getMaster] getWidth]
  set fences [foreign_fences $inst]
  set best {}
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if { [$box xMax] - [$box xMin] < $width } {
      continue
    }
    set left [expr { $x - $width / 2 }]
    set left [expr { max([$box xMin], min($left, [$box xMax] - $width)) }]
    set left [expr { [$box xMin] + (($left - [$box xMin]) / $site_width) * $site_width }]
    set inside 0
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1
      if { $left < $x1 && $left + $width > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        set inside 1
        break
      }
    }
    if { $inside } {
      continue
    }
    set across [expr { abs($left + $width / 2 - $x) }]
    set up [expr { $y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0) }]
    set distance [expr { $across + $up }]
    if { $best_distance == "" || $distance < $best_distance } {
      set best_distance $distance
      set best [list $left [$box yMin] [$row getOrient]]
    }
  }
  if { $best == "" } {
    error "no row has room for [$inst getName]"
  }
  return $best
}

# Boxes of the regions that an instance must keep out of
proc foreign_fences { inst } {
  set own ""
  if { [$inst getGroup] != "NULL" } {
    set own [[[$inst getGroup] getRegion] getName]
  }
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    if { [$region getName] == $own } {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc place_near { inst x y } {
  lassign [nearest_site $inst $x $y] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
