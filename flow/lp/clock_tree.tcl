set block [ord::get_db_block]
set fanout $::env(LP_CLOCK_FANOUT)

proc is_clock_gate { inst } {
  return [string match *slgcp* [[$inst getMaster] getName]]
}

proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# GATES TO THEIR REGISTERS
# Each clock gate moves to the middle of the pins that it clocks, so that its
# tree starts inside its own cluster. Its enable wire grows instead, which
# has the whole cycle.
set moved 0
set longest 0
foreach inst [$block getInsts] {
  if { ![is_clock_gate $inst] } {
    continue
  }
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  if { [llength $sinks] == 0 } {
    continue
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set box [$inst getBBox]
  set x [expr { $x / [llength $sinks] - [$box dx] / 2 }]
  set y [expr { $y / [llength $sinks] - [$box dy] / 2 }]
  set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
  set longest [expr { max($longest, $distance) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
utl::info FLW 970 [format "%d clock gates moved to their registers, at most %.1f um" $moved [ord::dbu_to_microns $longest]]

# PLAN FROM THE SINKS
# A net of the tree drives at most 8 pins, so a tree of n sinks needs
# ceil(log8 n) levels and at least n/8 + n/64 + ... buffers. The builder is
# held to the fanout limit on every level and to the slew aim at the sinks,
# and its tree is reported against this plan after the clock tree stage.
set_max_fanout $fanout [current_design]
set plan [open $::env(REPORTS_DIR)/4_clock_plan.txt w]
puts $plan "net, sinks, gates among them, levels and buffers that a fanout of $fanout needs"
set nets [list [$block findNet clk] [$block findNet clk_cfg]]
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] } {
    lappend nets [[$inst findITerm GCLK] getNet]
  }
}
set total_buffers 0
foreach net $nets {
  set sinks [llength [clock_sinks $net]]
  set gates 0
  foreach iterm [clock_sinks $net] {
    if { [is_clock_gate [$iterm getInst]] } {
      incr gates
    }
  }
  set levels 0
  set buffers 0
  set width $sinks
  while { $width > $fanout } {
    set width [expr { ($width + $fanout - 1) / $fanout }]
    incr buffers $width
    incr levels
  }
  incr total_buffers $buffers
  puts $plan [format "%-40s %6d %4d %2d %5d" [$net getName] $sinks $gates $levels $buffers]
}
puts $plan "at least $total_buffers buffers below the nets' own drivers"
close $plan
utl::info FLW 971 "[llength $nets] clock nets planned, at least $total_buffers buffers"
