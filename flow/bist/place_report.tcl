source $::env(FLOW_DIR)/place_report.tcl

# BOUNDARY
source $::env(LP_FLOW_DIR)/boundary.tcl
set differences [boundary_differences $::env(LP_BOUNDARY_DEF)]
if { [llength $differences] > 0 } {
  utl::error FLW 1010 "[llength $differences] differences from $::env(LP_BOUNDARY_DEF), first: [lindex $differences 0]"
}

# CHAIN ENDS
source $::env(LP_FLOW_DIR)/chain_ends.tcl
set block [ord::get_db_block]
set limit $::env(LP_SCAN_END_DISTANCE)
set out [open $::env(REPORTS_DIR)/3_place_scan_ends.txt w]
set worst 0.0
set far 0
foreach end [scan_pin_ends] {
  lassign $end bterm flop
  set name [$bterm getName]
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
  utl::error FLW 1013 "$far chain ends lie over $limit um from their scan pins, see 3_place_scan_ends.txt"
}
utl::info FLW 1014 [format "every chain end within %.1f um of its scan pin" $worst]

# NEW PATHS
source $::env(BIST_FLOW_DIR)/paths.tcl
estimate_parasitics -placement
bist_paths $::env(REPORTS_DIR)/3_place_bist_paths.txt "self-test paths after detailed placement, clocks ideal"
