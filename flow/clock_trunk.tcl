# CLOCK TRUNK
# The clk tree starts with a trunk of its own: from the pin in the north
# opening down to the middle of the band, then east and west along the band to
# eight taps. Every segment is at most an eighth of the core's width, and every
# path from the pin to a tap has the same length, so the taps are balanced. The
# tree builder then builds each tap's subtree, the trees behind the clock gates
# and the clk_cfg tree, and nothing above the taps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [expr { $core_x1 - $core_x0 }]
set middle_x [expr { ($core_x0 + $core_x1) / 2 }]
set middle_y [expr { ([$core yMin] + $core_y1) / 2 }]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set clock_net [$block findNet clk]
set gate_master sg13g2_slgcp_1

# SINKS
set ::trunk_sinks {}
foreach iterm [$clock_net getITerms] {
  lappend ::trunk_sinks $iterm
}
foreach iterm $::trunk_sinks {
  $iterm disconnect
}

proc trunk_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  lappend ::trunk_cells $inst
  return $output_net
}
set ::trunk_master $trunk_master
set ::trunk_cells {}

# TRUNK
set pin_net [trunk_buffer clk_trunk_root $middle_x [expr { $core_y1 - 20000 }] $clock_net]
set center_net [trunk_buffer clk_trunk_center $middle_x $middle_y $pin_net]
set eighth [expr { $core_width / 8.0 }]
set tap_nets {}
foreach side {west east} sign {-1 1} {
  set half_net [trunk_buffer clk_trunk_${side}_half [expr { $middle_x + $sign * $eighth }] $middle_y $center_net]
  set quarter_x [expr { $middle_x + $sign * 2 * $eighth }]
  set quarter_net [trunk_buffer clk_trunk_${side}_quarter $quarter_x $middle_y $half_net]
  foreach branch {inner outer} branch_sign {-1 1} {
    set branch_x [expr { $quarter_x + $sign * $branch_sign * $eighth }]
    set branch_net [trunk_buffer clk_trunk_${side}_${branch} $branch_x $middle_y $quarter_net]
    foreach leaf {0 1} leaf_sign {-1 1} {
      set tap_x [expr { $branch_x + $leaf_sign * $eighth / 2 }]
      set tap_index [expr { int(($tap_x - $core_x0) / $eighth) }]
      set tap_net [trunk_buffer clk_tap_$tap_index $tap_x $middle_y $branch_net]
      set tap_net_of($tap_index) $tap_net
      set branch_net_of($tap_index) $branch_net
      set quarter_net_of($tap_index) $quarter_net
    }
  }
}

# SINKS TO TAPS
# Each sink joins the tap of its eighth of the strip. A clock gate joins the
# feed buffer beside that tap instead, because the gate and the tree behind it
# take about as long as the tap's subtree.
set gated_nets {}
foreach iterm $::trunk_sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set tap_index [expr { int(($x - $core_x0) / $eighth) }]
  set tap_index [expr { min(7, max(0, $tap_index)) }]
  if { [[$inst getMaster] getName] == $gate_master } {
    lappend gates_of($tap_index) $iterm
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  } else {
    $iterm connect $tap_net_of($tap_index)
  }
}

# Liberty's fanout limit of 8 binds the trunk too, so the gates of a tap hang
# on feed buffers of eight gates each, beside the tap. A gate with over 256
# registers has a tree one level deeper than a tap's subtree, so its feed
# buffer starts one trunk level higher.
foreach tap_index [array names gates_of] {
  set tap_inst [[ord::get_db_block] findInst clk_tap_$tap_index]
  set tap_x [[$tap_inst getBBox] xMin]
  set groups(shallow) {}
  set groups(deep) {}
  foreach iterm $gates_of($tap_index) {
    set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
    if { [llength [$gated_net getITerms]] > 257 } {
      lappend groups(deep) $iterm
    } else {
      lappend groups(shallow) $iterm
    }
  }
  foreach depth {shallow deep} feed_input [list $branch_net_of($tap_index) $quarter_net_of($tap_index)] {
    set gates $groups($depth)
    for { set first 0 } { $first < [llength $gates] } { incr first 8 } {
      set feed [expr { $first / 8 }]
      set feed_net [trunk_buffer clk_gate_feed_${depth}_${tap_index}_$feed $tap_x $middle_y $feed_input]
      foreach iterm [lrange $gates $first [expr { $first + 7 }]] {
        $iterm connect $feed_net
      }
    }
  }
}

foreach iterm [[$block findNet clk_cfg] getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == $gate_master } {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}

foreach inst $::trunk_cells {
  set_dont_touch $inst
}

# TREE BELOW THE TAPS
# Liberty's fanout limit of 8 must bind every level of the subtrees, and the
# builder heeds it above the leaf clusters only when it is set on the design.
set_max_fanout 8 [current_design]
set tree_nets [list clk_cfg]
foreach index [lsort -integer [array names tap_net_of]] {
  lappend tree_nets [$tap_net_of($index) getName]
}
foreach net $gated_nets {
  lappend tree_nets [$net getName]
}
puts "clock trunk: [llength $::trunk_cells] buffers, [llength $::trunk_sinks] sinks on 8 taps, [llength $gated_nets] gated nets"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
