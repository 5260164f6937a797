# ECO FORECAST
# Counted on the loaded design with the ECO revision's limits. Before routing
# the slews and slacks are estimates.
proc eco_forecast { file } {
  set slew_limit 1.0   ;# ns, ECO revision
  set hold_limit 0.06  ;# ns, ECO revision

  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin is_hierarchical] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $slew_limit } {
      set net [get_net -of_objects $pin]
      if { $net != "" } {
        dict set slow_nets [get_full_name $net] 1
      }
    }
  }

  set hold_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_limit]

  # Fill cells are not counted, as an ECO never changes them.
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_fill_* [[$inst getMaster] getName]] } {
      incr instances
    }
  }
  set out [open $file w]
  puts $out [format "instances: %d" $instances]
  puts $out [format "nets over %.1f ns transition: %d" $slew_limit [dict size $slow_nets]]
  puts $out [format "endpoints under %.0f ps of hold slack: %d" [expr { $hold_limit * 1000 }] [llength $hold_ends]]
  puts $out [format "forecast: %.2f%% of instances (limit 2%%)" \
    [expr { 100.0 * ([dict size $slow_nets] + [llength $hold_ends]) / $instances }]]
  close $out

  set channel [open $file]
  puts [read $channel]
  close $channel
}
