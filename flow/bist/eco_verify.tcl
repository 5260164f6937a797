# The stage's result, extracted as the sign-off extracts it, must keep every
# limit that its input was judged by.
source $::env(BIST_FLOW_DIR)/eco_limits.tcl
eco_load $::env(BIST_ECO_OUT) $::env(BIST_ECO_SPEF)

set ::report [open $::env(BIST_ECO_DIR)/eco.txt a]
set misses [eco_misses [limit_figures "after, extracted as the sign-off extracts"]]
if { [llength $misses] > 0 } {
  puts $::report "\nFAIL: [join $misses {, }]"
  close $::report
  error "the ECO stage's result misses its limits: [join [lrange $misses 0 9] {, }]"
}
puts $::report "\nPASS: every limit kept"
close $::report

# NEW PATHS
source $::env(BIST_FLOW_DIR)/paths.tcl
bist_paths $::env(BIST_ECO_DIR)/bist_paths.txt "self-test paths of the final layout, extracted as the sign-off extracts"
