source $::env(FLOW_DIR)/bank_regions.tcl

# SELF-TEST CONTROLLER
# The controller's registers are kept in a box at the middle of the band, so
# that its commands run about as far to the west banks as to the east banks
# and the map. Left free, the placer pulled most of them west towards the
# register file and strung the rest out along the band. The box may overlap
# no other region, since overlapping regions are the likely cause of a
# placement failure in the base's trials.
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(BIST_CONTROLLER_BOX) width height
set x0 [expr { ([$core xMin] + [$core xMax]) / 2 - [ord::microns_to_dbu $width] / 2 }]
set y0 [expr { ([$core yMin] + [$core yMax]) / 2 - [ord::microns_to_dbu $height] / 2 }]
set x1 [expr { $x0 + [ord::microns_to_dbu $width] }]
set y1 [expr { $y0 + [ord::microns_to_dbu $height] }]

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      utl::error FLW 1001 "the controller's box overlaps region [$region getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      utl::error FLW 1002 "the controller's box overlaps macro [$inst getName]"
    }
  }
}

set region [odb::dbRegion_create $block bist_controller]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region bist_controller]
set members 0
foreach inst [$block getInsts] {
  if { [string match $::env(BIST_CONTROLLER) [$inst getName]] && [is_register $inst] } {
    if { [$inst getGroup] != "NULL" } {
      utl::error FLW 1003 "[$inst getName] is kept in [[$inst getGroup] getName] already"
    }
    $group addInst $inst
    incr members
  }
}
if { $members == 0 } {
  utl::error FLW 1004 "no register matches $::env(BIST_CONTROLLER)"
}
utl::info FLW 1005 [format "%d controller registers kept in %.0f x %.0f um at the middle of the band" $members $width $height]
