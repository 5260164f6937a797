# ONE CORNER, ONE MODE
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# WORST PATHS
# Each group's worst setup paths with the clock paths written out, so that a
# port budget, a crossing of the two trees or a long net shows as the cause.
report_checks -path_delay max -group_path_count $::env(CHECK_PATHS) -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(CHECK_REPORT).paths
report_checks -path_delay min -group_path_count $::env(CHECK_PATHS) -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 > $::env(CHECK_REPORT).hold

# CLOCK INSERTION
# The latency from each clock's port to its registers' clock pins.
set out [open $::env(CHECK_REPORT) w]
puts $out "corner $::env(CHECK_CORNER) mode $::env(CHECK_MODE)"
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $name -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      continue
    }
    set low [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count > 0 } {
    puts $out [format "clock %s registers %d insertion min %.3f mean %.3f max %.3f" $name $count $low \
      [expr { $sum / $count }] $high]
  } else {
    puts $out "clock $name registers 0"
  }
}
foreach path [find_timing_paths -path_delay max -group_path_count $::env(CHECK_PATHS) -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "setup %.3f from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
