# RESULT
# The flow's final report and GDS steps take the ECO from here, as the fill
# stage of a flow variant of its own.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# ECO LIMITS
# The routed ECO is extracted again and must meet setup and hold at every
# corner and the transition limit.
read_corner_parasitics $::env(ECO_DIR)/5_eco
timing_figures $::env(ECO_DIR)/5_eco_timing.txt "ECO, routed and extracted"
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
if { [llength $misses] > 0 } {
  error "the ECO misses its limits: [join $misses {, }]"
}
