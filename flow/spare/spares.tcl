# Spare cells are placed as fixed clusters after global placement, so that
# detailed placement legalizes the logic around them and no later repair
# moves, sizes or removes them. Their cluster centres are chosen from the
# placed registers of the control units, then from the rest of the band.
# The flow sources hooks inside a procedure, so the names that the
# procedures below share are set in the global namespace.
set block [ord::get_db_block]
set db [ord::get_db]
set ::block $block
set ::db $db
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/3_spare_cells.txt w]

proc um { value } { return [ord::microns_to_dbu $value] }
proc to_um { value } { return [ord::dbu_to_microns $value] }

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_scan_flop { inst } {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# FREE SITES
# Each row keeps a list of free spans in database units, the row's span
# less macros, fixed cells and hard blockages.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set ::rows $rows

set obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if { $halo != "NULL" } {
      lappend obstacles [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
    } else {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc subtract_span { spans a b } {
  set result {}
  foreach span $spans {
    lassign $span x0 x1
    if { $b <= $x0 || $a >= $x1 } {
      lappend result $span
      continue
    }
    if { $a > $x0 } {
      lappend result [list $x0 $a]
    }
    if { $b < $x1 } {
      lappend result [list $b $x1]
    }
  }
  return $result
}

set free {}
foreach row $rows {
  lassign $row y0 y1 x0 x1
  set spans [list [list $x0 $x1]]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if { $by0 < $y1 && $by1 > $y0 } {
      set spans [subtract_span $spans $bx0 $bx1]
    }
  }
  lappend free $spans
}
set ::free $free

# The row whose span holds the point, or -1
proc row_at { y } {
  set index 0
  foreach row $::rows {
    if { $y >= [lindex $row 0] && $y < [lindex $row 1] } {
      return $index
    }
    incr index
  }
  return -1
}

proc is_free { x y } {
  set index [row_at $y]
  if { $index < 0 } {
    return 0
  }
  foreach span [lindex $::free $index] {
    if { $x >= [lindex $span 0] && $x < [lindex $span 1] } {
      return 1
    }
  }
  return 0
}

# CLUSTER PLACEMENT
# The cells go into the rows nearest the centre, a run of at most
# SPARE_RUN_WIDTH um a row, each run in the free span nearest the centre.
# Each cell takes its row's orientation and is fixed.
set ::run_width [um $::env(SPARE_RUN_WIDTH)]

proc place_run { cells cx row_index } {
  lassign [lindex $::rows $row_index] y0 y1 x0 x1 site orient
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set best ""
  foreach span [lindex $::free $row_index] {
    lassign $span a b
    if { $b - $a < $width } {
      continue
    }
    set start [expr { $cx - $width / 2 }]
    set start [expr { min(max($start, $a), $b - $width) }]
    set start [expr { $x0 + (($start - $x0 + $site - 1) / $site) * $site }]
    if { $start + $width > $b } {
      continue
    }
    set distance [expr { abs($start + $width / 2 - $cx) }]
    if { $best == "" || $distance < [lindex $best 1] } {
      set best [list $start $distance]
    }
  }
  if { $best == "" } {
    return 0
  }
  set x [lindex $best 0]
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $x $y0
    $cell setPlacementStatus FIRM
    incr x [[$cell getMaster] getWidth]
  }
  lset ::free $row_index [subtract_span [lindex $::free $row_index] [lindex $best 0] $x]
  return 1
}

proc place_cluster { cells cx cy } {
  set order {}
  set index 0
  foreach row $::rows {
    lappend order [list [expr { abs(([lindex $row 0] + [lindex $row 1]) / 2 - $cy) }] $index]
    incr index
  }
  set left $cells
  foreach entry [lsort -integer -index 0 $order] {
    if { [llength $left] == 0 } {
      break
    }
    if { [lindex $entry 0] > [um 60] } {
      break
    }
    set run {}
    set width 0
    foreach cell $left {
      set cell_width [[$cell getMaster] getWidth]
      if { [llength $run] > 0 && $width + $cell_width > $::run_width } {
        break
      }
      lappend run $cell
      incr width $cell_width
    }
    if { [place_run $run $cx [lindex $entry 1]] } {
      set left [lrange $left [llength $run] end]
    }
  }
  if { [llength $left] > 0 } {
    utl::error FLW 1101 "[llength $left] spare cells found no free site within 60 um of ([to_um $cx], [to_um $cy])"
  }
}

# CLUSTER CONTENTS
# Every gate input is tied low through tie cells of its own cluster, at most
# SPARE_TIE_FANOUT loads a tie cell. Outputs and diodes stay open.
set ::tie_fanout $::env(SPARE_TIE_FANOUT)
set ::clock_net [[$block findBTerm clk] getNet]
set ::spare_flops {}
set ::spare_cells {}

proc new_cell { master_name name } {
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 1102 "no cell $master_name for the spares"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::spare_cells $inst
  return $inst
}

proc tie_inputs { prefix cells } {
  set loads {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] == "NULL" && ![string match *antenna* [[$inst getMaster] getName]]
           && [lsearch {SCD SCE GATE} [[$iterm getMTerm] getName]] < 0 } {
        lappend loads $iterm
      }
    }
  }
  set ties {}
  set count 0
  foreach iterm $loads {
    if { $count % $::tie_fanout == 0 } {
      set tie [new_cell sg13g2_tielo "${prefix}_tie_low_[llength $ties]"]
      set net [odb::dbNet_create $::block "${prefix}_tie_low_[llength $ties]_net"]
      [$tie findITerm L_LO] connect $net
      lappend ties $tie
    }
    $iterm connect $net
    incr count
  }
  return $ties
}

# Gates from "master count ..." pairs, named by cluster and kind
proc cluster_gates { prefix mix } {
  set cells {}
  foreach {master_name count} $mix {
    set kind [string map {sg13g2_ ""} $master_name]
    for { set k 0 } { $k < $count } { incr k } {
      set inst [new_cell $master_name "${prefix}_${kind}_$k"]
      lappend cells $inst
    }
  }
  return $cells
}

# Each main cluster also has a scan flop behind a clock gate of its own. The
# gate's test enable is scan_en, so the flop is clocked while the chains
# shift. The flop's data is tied low and its reset held inactive by a
# tie-high cell. The gate's functional enable is the flop's own output, which
# is low from the first clock on: a tie cell there would be a constant that
# the timer carries through the gate whatever its test enable, so the flop
# would count as unclocked in both modes and the next chain flop's scan
# input as unconstrained.
proc cluster_register { prefix } {
  set gate [new_cell sg13g2_slgcp_1 "${prefix}_clock_gate"]
  set flop [new_cell sg13g2_sdfrbpq_1 "${prefix}_flop"]
  set gated [odb::dbNet_create $::block "${prefix}_clock"]
  [$gate findITerm CLK] connect $::clock_net
  [$gate findITerm GCLK] connect $gated
  [$flop findITerm CLK] connect $gated
  set high [new_cell sg13g2_tiehi "${prefix}_tie_high"]
  set high_net [odb::dbNet_create $::block "${prefix}_tie_high_net"]
  [$high findITerm L_HI] connect $high_net
  [$flop findITerm RESET_B] connect $high_net
  lappend ::spare_flops [list $flop $gate]
  return [list $gate $flop $high]
}

set main_mix $::env(SPARE_MIX)
set hold_mix $::env(SPARE_HOLD_MIX)

# CONTROL REGISTERS
# Registers of the control units, counted in buckets of SPARE_BUCKET um.
set bucket [um $::env(SPARE_BUCKET)]
set ::bucket $bucket
set control [dict create]
set control_count 0
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set name [$inst getName]
  foreach pattern $::env(SPARE_UNITS) {
    if { [string match $pattern $name] } {
      lassign [inst_centre $inst] x y
      dict incr control "[expr { $x / $bucket }] [expr { $y / $bucket }]"
      incr control_count
      break
    }
  }
}
if { $control_count == 0 } {
  utl::error FLW 1103 "no register matches SPARE_UNITS"
}

# Buckets that hold any standard cell, for the background clusters
set logic [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] } {
    continue
  }
  lassign [inst_centre $inst] x y
  dict incr logic "[expr { $x / $bucket }] [expr { $y / $bucket }]"
}

# CENTRES
# Greedy cover: each new centre covers the most uncovered weight within the
# reach. Candidates lie on the bucket grid wherever a row is free.
set candidates {}
for { set x [expr { [$core xMin] + $bucket / 2 }] } { $x < [$core xMax] } { incr x $bucket } {
  for { set y [expr { [$core yMin] + $bucket / 2 }] } { $y < [$core yMax] } { incr y $bucket } {
    if { [is_free $x $y] } {
      lappend candidates [list $x $y]
    }
  }
}
set ::candidates $candidates

proc cover { weights reach chosen } {
  set reach2 [expr { double($reach) * $reach }]
  set left [dict create]
  dict for {key weight} $weights {
    lassign $key bx by
    set x [expr { ($bx + 0.5) * $::bucket }]
    set y [expr { ($by + 0.5) * $::bucket }]
    set near 0
    foreach centre $chosen {
      if { (($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2) <= $reach2 } {
        set near 1
        break
      }
    }
    if { !$near } {
      dict set left $key [list $x $y $weight]
    }
  }
  set reached {}
  foreach candidate $::candidates {
    lassign $candidate cx cy
    set keys {}
    dict for {key entry} $left {
      if { (([lindex $entry 0] - $cx) ** 2 + ([lindex $entry 1] - $cy) ** 2) <= $reach2 } {
        lappend keys $key
      }
    }
    if { [llength $keys] > 0 } {
      lappend reached [list $candidate $keys]
    }
  }
  set added {}
  while { [dict size $left] > 0 } {
    set best ""
    set best_weight 0
    foreach entry $reached {
      set weight 0
      foreach key [lindex $entry 1] {
        if { [dict exists $left $key] } {
          incr weight [lindex [dict get $left $key] 2]
        }
      }
      if { $weight > $best_weight } {
        set best_weight $weight
        set best $entry
      }
    }
    if { $best == "" } {
      utl::error FLW 1104 "[dict size $left] buckets can't be reached from a free site"
    }
    lappend added [lindex $best 0]
    foreach key [lindex $best 1] {
      dict unset left $key
    }
  }
  return $added
}

set control_centres [cover $control [um $::env(SPARE_PLAN_REACH)] {}]
set background_centres [cover $logic [um $::env(SPARE_BACKGROUND_REACH)] $control_centres]

# MAIN CLUSTERS
set index 0
foreach centre [concat $control_centres $background_centres] {
  set prefix [format "spare_c%02d" $index]
  set gates [cluster_gates $prefix $main_mix]
  set register [cluster_register $prefix]
  set ties [tie_inputs $prefix [concat $gates [lrange $register 0 1]]]
  place_cluster [concat $gates $register $ties] {*}$centre
  puts $report [format "%s  centre %8.1f %7.1f  %s  cells %d" $prefix [to_um [lindex $centre 0]] [to_um [lindex $centre 1]] \
    [expr { $index < [llength $control_centres] ? "control   " : "background" }] \
    [expr { [llength $gates] + [llength $register] + [llength $ties] }]]
  incr index
}
set main_count $index

# HOLD GROUPS
# Delay cells and buffers in the middle of each macro's input-register
# strip, beside the collar, where the hold margin binds.
set strip [um $::env(BANK_REGISTER_STRIP)]
set index 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set y [expr { [$box yMin] - $strip / 2 }]
  } else {
    set y [expr { [$box yMax] + $strip / 2 }]
  }
  foreach share {1} {
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set prefix [format "spare_h%02d" $index]
    set gates [cluster_gates $prefix $hold_mix]
    set ties [tie_inputs $prefix $gates]
    place_cluster [concat $gates $ties] $x $y
    puts $report [format "%s  centre %8.1f %7.1f  hold, %s  cells %d" $prefix [to_um $x] [to_um $y] [$inst getName] \
      [expr { [llength $gates] + [llength $ties] }]]
    incr index
  }
}

# SCAN AND CLOCK
# Each spare flop joins the clk chain in front of the nearest chain flop
# whose scan input comes from another flop, and shares that flop's scan
# enable, as does its clock gate.
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [lsearch {A CLK} [[$input getMTerm] getName]] >= 0 } {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set chain_flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] || [string match spare_* [$inst getName]] } {
    continue
  }
  set scan_in [[$inst findITerm SCD] getNet]
  if { $scan_in == "NULL" || [llength [$scan_in getBTerms]] > 0 || [clock_port $inst] != "clk" } {
    continue
  }
  lappend chain_flops $inst
}

set taken [dict create]
foreach pair $::spare_flops {
  lassign $pair flop gate
  lassign [inst_centre $flop] x y
  set best "NULL"
  foreach inst $chain_flops {
    if { [dict exists $taken [$inst getName]] } {
      continue
    }
    lassign [inst_centre $inst] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 1105 "no chain flop left for [$flop getName]"
  }
  dict set taken [$best getName] 1
  set scan_in [[$best findITerm SCD] getNet]
  set link [odb::dbNet_create $block "[$flop getName]_scan_q"]
  [$best findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_in
  [$flop findITerm Q] connect $link
  [$best findITerm SCD] connect $link
  set enable [[$best findITerm SCE] getNet]
  [$flop findITerm SCE] connect $enable
  [$gate findITerm SCE] connect $enable
  [$gate findITerm GATE] connect $link
  puts $report [format "%s  in front of %s, %.1f um" [$flop getName] [$best getName] [to_um $best_distance]]
}

global_connect

# KEPT
# Gates, ties and their nets are kept from repair, resizing and buffer
# removal. The flops and clock gates stay free, since the tree builder must
# connect their clock pins.
foreach inst $::spare_cells {
  if { [lsearch {sg13g2_sdfrbpq_1 sg13g2_slgcp_1} [[$inst getMaster] getName]] < 0 } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    $inst setDoNotTouch 1
  }
}

# SUMMARY
set kinds [dict create]
set area 0
foreach inst $::spare_cells {
  set master [$inst getMaster]
  dict incr kinds [$master getName]
  set area [expr { $area + [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
}
puts $report "\nclusters: $main_count main ([llength $control_centres] over the control units), $index hold groups"
puts $report "control registers: $control_count"
dict for {kind count} $kinds {
  puts $report [format "  %-22s %4d" $kind $count]
}
puts $report [format "spare cells: %d, %.1f um2" [llength $::spare_cells] $area]
close $report
utl::info FLW 1106 [format "%d spare cells in %d clusters and %d hold groups, %.1f um2" \
  [llength $::spare_cells] $main_count $index $area]
