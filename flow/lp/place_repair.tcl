# Setup repair on the placed cells, still with ideal clocks. The pins stay
# where the functional-ECO revision has them.
repair_timing -setup -setup_margin 0.0

# CHAIN ENDS AT THEIR PINS
# The pins are fixed, so each chain's first and last flop is moved to its
# pin's height in the west strip, and detailed placement legalizes it there.
# Global placement moves the ends chosen at the first placement, and left one
# 100.7 um from its pin in bist-route2 and 102.0 um in lp-route9, over the
# bound of 100 um.
source $::env(LP_FLOW_DIR)/chain_ends.tcl
set moved 0
set longest 0
foreach end [scan_pin_ends] {
  lassign $end bterm flop
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set strip [[ord::get_db_block] getCoreArea]
  if { [$flop getGroup] != "NULL" } {
    set strip [lindex [[[$flop getGroup] getRegion] getBoundaries] 0]
  }
  lassign [$flop getLocation] x y
  set height [[$flop getMaster] getHeight]
  set target [expr { ([$pin yMin] + [$pin yMax]) / 2 - $height / 2 }]
  set target [expr { min(max($target, [$strip yMin]), [$strip yMax] - $height) }]
  set longest [expr { max($longest, abs($target - $y)) }]
  $flop setLocation $x $target
  incr moved
}
utl::info FLW 1015 [format "%d chain ends moved to their pins' height, at most %.1f um" $moved [ord::dbu_to_microns $longest]]
