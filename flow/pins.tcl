set block [ord::get_db_block]
set core [$block getCoreArea]
set halo $::env(MACRO_ROW_HALO)

proc ports_like { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc um { dbu } { return [ord::dbu_to_microns $dbu] }

# MACRO EDGES
set north_edges {}
set south_top 0
set north_bottom [$core yMax]
set map_tops {}
set map_bottoms {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    lappend map_tops [$box yMax]
    lappend map_bottoms [$box yMin]
  } elseif { [$box yMax] == [$core yMax] } {
    lappend north_edges [list [$box xMin] [$box xMax]]
    set north_bottom [expr { min($north_bottom, [$box yMin]) }]
  } else {
    set south_top [expr { max($south_top, [$box yMax]) }]
  }
}

# The opening is the widest stretch between neighbouring north banks.
set north_edges [lsort -integer -index 0 $north_edges]
set opening {0 0}
for { set i 1 } { $i < [llength $north_edges] } { incr i } {
  set left [lindex $north_edges [expr { $i - 1 }] 1]
  set right [lindex $north_edges $i 0]
  if { $right - $left > [lindex $opening 1] - [lindex $opening 0] } {
    set opening [list $left $right]
  }
}
set opening_x0 [expr { [um [lindex $opening 0]] + $halo }]
set opening_x1 [expr { [um [lindex $opening 1]] - $halo }]

set band_y0 [expr { [um $south_top] + $halo }]
set band_y1 [expr { [um $north_bottom] - $halo }]

# The channel lies between the lower map pair's tops and the upper pair's bottoms.
set channel_y0 [expr { [um [tcl::mathfunc::min {*}$map_tops]] + $halo }]
set channel_y1 [expr { [um [tcl::mathfunc::max {*}$map_bottoms]] - $halo }]

# REGIONS
# Ports face their neighbour blocks. test_mode stands beside rst_n, because its
# reset bypass feeds the core reset tree, which starts at the middle of the strip.
set_io_pin_constraint -pin_names [ports_like {mf_* clk rst_n test_mode}] -region top:$opening_x0-$opening_x1
set_io_pin_constraint -pin_names [ports_like {fs_*}] -region bottom:$opening_x0-$opening_x1
set_io_pin_constraint -pin_names [ports_like {tok_* cfg_* clk_cfg rst_cfg_n scan_en}] \
  -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names [ports_like {rel_*}] -region right:$channel_y0-$channel_y1

# SCAN PINS
# Each chain starts and ends at the west end of its band. Its scan_in and
# scan_out pins stand on the west edge within 20 um of the height of the
# chain's first and last flop.
# Repair may have buffered a chain's ends, so the search passes through buffers.
proc flop_height { net pin } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == $pin && [string match sg13g2_sdf* $master] } {
        return [um [lindex [$inst getLocation] 1]]
      }
      if { [string match sg13g2_buf* $master] && (($pin == "SCD" && [$iterm isInputSignal]) ||
                                                   ($pin == "Q" && [$iterm isOutputSignal])) } {
        set through [expr { $pin == "SCD" ? "X" : "A" }]
        set next [[$inst findITerm $through] getNet]
      }
    }
    if { $next == "NULL" } {
      break
    }
    set net $next
  }
  utl::error FLW 970 "[$net getName] reaches no scan flop on its $pin pin"
}

proc west_near { pin y0 y1 y } {
  set low [expr { max($y0, $y - 20.0) }]
  set high [expr { min($y1, $y + 20.0) }]
  if { $high - $low < 40.0 } {
    set low [expr { min($low, $y1 - 40.0) }]
    set high [expr { max($high, $y0 + 40.0) }]
  }
  set_io_pin_constraint -pin_names [list $pin] -region left:$low-$high
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match {scan_in*} $name] } {
    west_near $name $band_y0 $band_y1 [flop_height [$bterm getNet] SCD]
  } elseif { [string match {scan_out*} $name] } {
    set index [string trim [string range $name 8 end] {[]}]
    set gate [$block findInst scan_out_gate_$index]
    west_near $name $band_y0 $band_y1 [flop_height [[$gate findITerm A] getNet] Q]
  }
}
