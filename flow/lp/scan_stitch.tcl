# FIRST PLACEMENT
# The cells are placed once around the fixed pins, so that the chains can be
# stitched by location.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]

set block [ord::get_db_block]
set db [ord::get_db]
set band [ord::microns_to_dbu 25]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set pin [[$iterm getMTerm] getName]
        if { $pin == "CLK" || $pin == "A" } {
          set next [$iterm getNet]
        }
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net $next
  }
  return ""
}

proc flop_x { inst } { return [lindex [$inst getLocation] 0] }
proc flop_y { inst } { return [lindex [$inst getLocation] 1] }

# Snake order: bands along y, alternating direction along x
proc snake { flops band } {
  set keyed {}
  foreach inst $flops {
    set row [expr { [flop_y $inst] / $band }]
    set x [flop_x $inst]
    if { $row % 2 } {
      set x [expr { -$x }]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The port's old driver (a tie cell) is removed. An AND with test_mode drives
# it from the chain, so scan_out stays low in functional mode as the RTL has it.
# The gate's name holds no bracket: an escaped instance name in the extracted
# parasitics did not match the layout's, and left its nets unannotated.
proc drive_scan_out { port index from_net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if { [$other getNet] != "NULL" && [[$other getMTerm] getSigType] == "SIGNAL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_${index}"]
  [$gate findITerm A] connect $from_net
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  [$gate findITerm X] connect $net
}

proc scan_in_net { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc stitch { chain index } {
  set previous [scan_in_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }
  drive_scan_out "scan_out\[$index\]" $index $previous
}

proc pin_place { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The flop of the list nearest to the pin
proc nearest_flop { flops pin } {
  lassign [pin_place $pin] x y
  set best ""
  foreach inst $flops {
    set distance [expr { abs([flop_x $inst] - $x) + abs([flop_y $inst] - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# SCAN FLOPS BY CLOCK
set clk_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { [$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED" } {
    utl::error FLW 930 "[$inst getName] is not placed, so it can't be stitched by location"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk     { lappend clk_flops $inst }
    clk_cfg { lappend cfg_flops $inst }
    default { utl::error FLW 931 "[$inst getName] has no clock from a port ($root)" }
  }
}

# CHAINS ON CLK
# The clk flops are cut into horizontal bands of equal count, one chain each.
# Each band is cut into columns. A chain runs east through the even columns and
# back west through the odd ones, so that both of its ends lie at the west end
# of its band.
proc out_and_back { flops column } {
  set legs [dict create 0 {} 1 {}]
  foreach inst $flops {
    set step [expr { [flop_x $inst] / $column }]
    set leg [expr { $step % 2 }]
    set y [flop_y $inst]
    if { ($step / 2) % 2 } {
      set y [expr { -$y }]
    }
    if { $leg } {
      set step [expr { -$step }]
    }
    dict lappend legs $leg [list $step $y $inst]
  }
  set result {}
  foreach leg {0 1} {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $legs $leg]]] {
      lappend result [lindex $entry 2]
    }
  }
  return $result
}

# The registers of the west port strip nearest to each fixed scan pin open and
# close its chain.
set chain_count $::env(SCAN_CHAINS_CLK)
set west_flops {}
foreach inst $clk_flops {
  set group [$inst getGroup]
  if { $group != "NULL" && [$group getName] == "west_port_registers" &&
       ![string match $::env(SCAN_SYNC_FIRST) [$inst getName]] } {
    lappend west_flops $inst
  }
}
if { [llength $west_flops] < 2 * $chain_count } {
  utl::error FLW 934 "only [llength $west_flops] clk registers in the west port strip for $chain_count chains"
}
set chain_ends {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set end [nearest_flop $west_flops $pin]
    lappend chain_ends $end
    set west_flops [lsearch -all -inline -not -exact $west_flops $end]
  }
}

set by_y {}
foreach inst $clk_flops {
  if { [lsearch -exact $chain_ends $inst] < 0 } {
    lappend by_y [list [flop_y $inst] $inst]
  }
}
set by_y [lsort -integer -index 0 $by_y]
set total [llength $by_y]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set band_flops {}
  foreach entry [lrange $by_y $first $last] {
    lappend band_flops [lindex $entry 1]
  }
  set ordered [concat [lindex $chain_ends [expr { 2 * $chain }]] [out_and_back $band_flops $band] \
    [lindex $chain_ends [expr { 2 * $chain + 1 }]]]
  stitch $ordered $chain
  utl::info FLW 932 "chain $chain on clk: [llength $ordered] flops, from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

# CHAIN ON CLK_CFG
# It opens and closes at the clk_cfg flops nearest to its pins, and never
# ends on a synchronizer's first stage.
set first_flop [nearest_flop $cfg_flops "scan_in\[$chain_count\]"]
set rest [lsearch -all -inline -not -exact $cfg_flops $first_flop]
set last_candidates {}
foreach inst $rest {
  if { ![string match $::env(SCAN_SYNC_FIRST) [$inst getName]] } {
    lappend last_candidates $inst
  }
}
set last_flop [nearest_flop $last_candidates "scan_out\[$chain_count\]"]
set rest [lsearch -all -inline -not -exact $rest $last_flop]
set ordered [concat [list $first_flop] [snake $rest $band] [list $last_flop]]
stitch $ordered $chain_count
utl::info FLW 933 "chain $chain_count on clk_cfg: [llength $ordered] flops, from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
