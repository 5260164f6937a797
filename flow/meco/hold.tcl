# Hold after the patch, on the extraction of the patched layout. The patch's
# wires add coupling to the held clock tree, which moved the clock of one
# macro by 14 ps on the first try. Each endpoint left under MECO_HOLD_AIM ns
# at any corner gets the nearest free spare delay cell in front of its pin,
# as lines of the stage's hold patch, which the next round applies with the
# patch.
source $::env(BIST_FLOW_DIR)/eco_limits.tcl
eco_load $::env(MECO_DIR)/6_1_fill.odb $::env(MECO_DIR)/check

set aim $::env(MECO_HOLD_AIM)
set found [dict create]
foreach corner {slow typ fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max $aim] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $found $pin] || $slack < [dict get $found $pin] } {
      dict set found $pin $slack
    }
  }
}

set out [open $::env(MECO_DIR)/hold_patch.tcl a]
set count [llength [glob -nocomplain $::env(MECO_DIR)/hold_round*.txt]]
set report [open $::env(MECO_DIR)/hold_round$count.txt w]
set index 0
dict for {pin slack} $found {
  regexp {^(.*)/([^/]+)$} $pin -> inst pin_name
  set net "meco_hold_${count}_$index"
  puts $out "gate delay $net \[pin_net [list $pin]\] -to [list $inst]"
  puts $out "rewire [list $pin] $net"
  puts $report [format "%-60s %7.3f ns" $pin $slack]
  incr index
}

# SLEW
# A net over the slew limit gets a spare buffer beside its driver in the next
# round, of any size that is free. In spare-route3 the patch's NAND of bit 7
# stood 315 um from a weak o21ai driver, with no buf_4 or buf_8 left near it.
set long_nets [dict create]
foreach miss [limit_misses] {
  lassign $miss corner kind pin
  if { $kind == "slew" } {
    dict set long_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] $miss
  }
}
dict for {net miss} $long_nets {
  puts $out "long_net [list $net]"
  puts $report "slew $net: $miss"
}
close $out
close $report
utl::info FLW 1220 "[dict size $found] endpoints under $aim ns of hold, [dict size $long_nets] nets over the slew limit"
