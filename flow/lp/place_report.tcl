source $::env(FLOW_DIR)/place_report.tcl

# BOUNDARY
source $::env(LP_FLOW_DIR)/boundary.tcl
set differences [boundary_differences $::env(LP_BOUNDARY_DEF)]
if { [llength $differences] > 0 } {
  utl::error FLW 990 "[llength $differences] differences from $::env(LP_BOUNDARY_DEF), first: [lindex $differences 0]"
}

# CHAIN ENDS
# Each scan pin against the flop at its end of the chain, through the port
# buffers and the scan_out gate.
proc chain_end { net pin } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [[$iterm getMTerm] getName]
      if { [string match sg13g2_sdf* $master] && $name == $pin } {
        return $inst
      }
      if { $pin == "SCD" && [$iterm isInputSignal] && [string match sg13g2_buf* $master] } {
        set next [[$inst findITerm X] getNet]
      } elseif { $pin == "Q" && [$iterm isOutputSignal] && ([string match sg13g2_buf* $master] ||
                 [string match scan_out_gate_* [$inst getName]]) } {
        set next [[$inst findITerm A] getNet]
      }
    }
    if { $next == "NULL" } {
      break
    }
    set net $next
  }
  utl::error FLW 991 "[$net getName] reaches no scan flop on its $pin pin"
}

set block [ord::get_db_block]
set limit $::env(LP_SCAN_END_DISTANCE)
set out [open $::env(REPORTS_DIR)/3_place_scan_ends.txt w]
set worst 0.0
set far 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match {scan_in*} $name] } {
    set flop [chain_end [$bterm getNet] SCD]
  } elseif { [string match {scan_out*} $name] } {
    set flop [chain_end [$bterm getNet] Q]
  } else {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [$flop getBBox]
  set distance [ord::dbu_to_microns [expr { abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) +
                                            abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2) }]]
  puts $out [format "%-12s %8.1f um  %s" $name $distance [$flop getName]]
  set worst [expr { max($worst, $distance) }]
  if { $distance > $limit } {
    incr far
  }
}
puts $out [format "worst %.1f um, %d over %s um" $worst $far $limit]
close $out
if { $far > 0 } {
  utl::error FLW 992 "$far chain ends lie over $limit um from their scan pins, see 3_place_scan_ends.txt"
}
utl::info FLW 993 [format "every chain end within %.1f um of its scan pin" $worst]
