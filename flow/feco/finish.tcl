# RESULT
# The flow's final report and GDS steps take the functional ECO from here,
# as the fill stage of a flow variant of its own.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# LIMITS
# The routed result is extracted again and must meet setup and hold at every
# corner and the transition limit.
read_corner_parasitics $::env(FECO_DIR)/7_feco
timing_figures $::env(FECO_DIR)/7_feco_timing.txt "functional ECO, routed and extracted"
set misses {}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    set slack [get_property [lindex $worst 0] slack]
    if { $slack < 0 } {
      lappend misses [format "%s slack %.3f ns at %s" [expr { $delay == "max" ? "setup" : "hold" }] $slack $corner]
    }
  }
}
set over [dict size [nets_over_transition 1.0]]
if { $over > 0 } {
  lappend misses "$over nets over 1.0 ns transition"
}

# The pin nearest its transition limit at each corner. The macros' own
# limits are under 0.5 ns, so it need not be the largest slew.
set out [open $::env(FECO_DIR)/7_feco_timing.txt a]
puts $out "least transition slack by corner:"
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_check_types -max_slew -corner $corner -max_count 1 -digits 3
  set text [sta::redirect_string_end]
  if { ![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $text -> pin limit slew slack] } {
    error "no transition check read at $corner"
  }
  puts $out [format "  %-5s %-40s slew %.3f ns, limit %.3f ns, slack %.3f ns" $corner $pin $slew $limit $slack]
}
close $out

# MEMORY ENABLES
# Each A_MEN pin before the gates and now, at every corner. The path from
# test_mode through the gate is bounded by one clk period in the flow's SDC.
set out [open $::env(FECO_DIR)/7_men.txt w]
puts $out "A_MEN pins, flow constraints with REVISION=eco, slack in ns before the gates -> now"
puts $out [format "%-22s %-5s %-18s %-18s %s" macro corner "   enable setup" "   hold" "test_mode setup"]
set after [men_slacks $::men_macros]
foreach macro $::men_macros {
  foreach corner $::env(CORNERS) {
    lassign [dict get $::men_before $macro $corner] setup_before hold_before
    set now [dict get $after $macro $corner]
    foreach value $now kind {"enable setup" hold "test_mode setup"} {
      if { ![string is double -strict $value] || $value < 0 } {
        lappend misses "$macro/A_MEN $kind slack $value at $corner"
      }
    }
    lassign $now setup hold test_mode
    puts $out [format "%-22s %-5s %8s -> %-6s %8s -> %-6s %8s" $macro $corner $setup_before $setup \
      $hold_before $hold $test_mode]
  }
}

# NEW NETS
puts $out "nets that this ECO made, worst transition over the corners in ns:"
foreach net [lsort [lmap object [get_nets feco_*] { get_full_name $object }]] {
  set slew [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets $net]] { get_property $pin slew_max }]]
  puts $out [format "  %-32s %.3f" $net $slew]
}
close $out

if { [llength $misses] > 0 } {
  error "the functional ECO misses its limits: [join $misses {, }]"
}
