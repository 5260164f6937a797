source $::env(LP_FLOW_DIR)/gate_clocks.tcl

# CLOCK ROOTS AT THEIR PINS
# The builder puts the clk tree's root buffer near the middle of its sinks,
# 590 um south of the pin in lp-route6, so the pin drove 69 fF through 302 ohm
# of wire. A timing model carries that wire only as the pin's capacitance, and
# the chip would have timed the block's clock 7 ps late. Each clock pin's
# first buffer therefore stands beside the pin, and the long wire lies behind
# it, in the arcs that the model carries. Where a pin drives more than one
# cell, a buffer is added beside it for all of them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_8]

foreach port {clk clk_cfg} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $row_height) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $row_height) }]
  set loads [$net getITerms]
  set root [lindex $loads 0]
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[$root getInst] getMaster] getName]] } {
    set inst [$root getInst]
  } else {
    set inst [odb::dbInst_create $block $pin_buffer ${port}_pin_buffer]
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    set output [odb::dbNet_create $block ${port}_pin_buffer_net]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
  }
  set before [expr { abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  utl::info FLW 972 [format "%s: %s (%s) beside the pin, %.1f um from where it stood, %d cells behind it" $port \
    [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $before] [llength [[[$inst findITerm X] getNet] getITerms]]]
}
global_connect
detailed_placement

# REPAIR AS FOR THE BASE
source $::env(FLOW_DIR)/cts.tcl
