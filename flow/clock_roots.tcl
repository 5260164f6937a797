# CLK_CFG ROOT AT ITS PIN
# The builder puts the clk_cfg tree's root near the middle of its sinks, 224 um
# from the pin in route-13, so the pin drove that wire itself. A timing model
# carries such a wire only as the pin's capacitance, and route-13's model read
# the register port's outputs up to 5.2 ps off flat timing at the slow corner.
# The root is moved beside the pin, as the low-power flow does for both
# clocks, and the long wire then lies behind it. The clk trunk's root already
# stands beside its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bterm [$block findBTerm clk_cfg]
set loads [[$bterm getNet] getITerms]
if { [llength $loads] != 1 } {
  utl::error FLW 1230 "clk_cfg drives [llength $loads] cells, where the tree's root alone was expected"
}
set root [[lindex $loads 0] getInst]
set box [$bterm getBBox]
set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $row_height) }]
set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $row_height) }]
set before [expr { abs([lindex [$root getLocation] 0] - $x) + abs([lindex [$root getLocation] 1] - $y) }]
$root setLocation [expr { int($x) }] [expr { int($y) }]
$root setPlacementStatus PLACED
utl::info FLW 1231 [format "clk_cfg: %s (%s) beside the pin, %.1f um from where it stood" [$root getName] \
  [[$root getMaster] getName] [ord::dbu_to_microns $before]]
detailed_placement

source $::env(FLOW_DIR)/cts.tcl
