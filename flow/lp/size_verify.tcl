# LIMITS ON THE NEW EXTRACTION
# The downsized layout with its own extraction at every corner must keep the
# stage's margins: hold 20 ps, setup 0.2 ns at slow, slews 0.9 ns, the clock's
# 0.15 ns at typical, and every capacitance and fanout limit.
set ::env(SIZE_SCRIPTS) [file dirname [file normalize [info script]]]
source $::env(SIZE_SCRIPTS)/size_checks.tcl

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SIZE_OUT)
set ::clock_tree_built 1
read_sdc $::env(SIZE_SDC)
set_propagated_clock [all_clocks]
set_slew_limits $::slew_keep $::clock_keep
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(SIZE_DIR)/sized_$corner.spef
}

set ::report [open $::env(SIZE_DIR)/size.txt a]
set figures [limit_figures "after, extracted as the sign-off extracts"]
set misses [dict get $figures misses]
set channel [open $::env(SIZE_DIR)/kept_changed.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  lappend misses "kept cell $name changed"
}
close $channel
foreach corner {slow typ fast} {
  set hold [dict get $figures hold $corner]
  if { $hold < $::hold_keep } {
    lappend misses [format "hold slack %.3f ns at %s" $hold $corner]
  }
}
set setup [dict get $figures setup slow]
if { $setup < $::setup_keep } {
  lappend misses [format "setup slack %.3f ns at slow" $setup]
}
if { [llength $misses] > 0 } {
  puts $::report "\nFAIL: [join $misses {, }]"
  close $::report
  error "the downsized layout misses its limits: [join [lrange $misses 0 9] {, }]"
}
puts $::report "\nPASS: every limit kept with its margin"
close $::report
