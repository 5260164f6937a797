proc unit_of { name } {
  if { [string first "." $name] < 0 } {
    return "(top)"
  }
  return [lindex [split $name "."] 0]
}

proc pin_unit { pin } {
  if { [get_property $pin is_port] } {
    return "(port)"
  }
  return [unit_of [get_full_name [get_property $pin instance]]]
}

proc timing_summary { file stage } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
      incr cells
    }
  }

  set out [open $file w]
  puts $out "stage: $stage"
  puts $out [format "cells: %d (macros not counted)" $cells]
  puts $out [format "cell area: %.0f um2, macro area: %.0f um2, core: %.0f um2" $cell_area $macro_area $core_area]
  puts $out [format "utilization with macros: %.1f%%, of the free core: %.1f%%" \
    [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] \
    [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]

  set setup_paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set tns 0.0
  foreach path $setup_paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
    }
  }
  set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack]
  set wns [expr { [llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 0 }]
  set hold [expr { [llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 0 }]
  puts $out [format "setup WNS (slow): %.3f ns, TNS over the worst 2000 endpoints: %.2f ns" $wns $tns]
  puts $out [format "hold worst slack (fast): %.3f ns" $hold]

  # WORST PATHS BY UNIT
  set worst [dict create]
  foreach path $setup_paths {
    set key "[pin_unit [get_property $path startpoint]] -> [pin_unit [get_property $path endpoint]]"
    if { ![dict exists $worst $key] } {
      dict set worst $key [list [get_property $path slack] 0]
    }
    dict set worst $key [list [lindex [dict get $worst $key] 0] [expr { [lindex [dict get $worst $key] 1] + 1 }]]
  }
  puts $out "worst setup paths by start and end unit (slack ns, endpoints in the worst 2000):"
  foreach key [dict keys $worst] {
    lassign [dict get $worst $key] slack count
    puts $out [format "  %8.3f %5d  %s" $slack $count $key]
  }
  puts $out "worst setup paths:"
  foreach path [lrange $setup_paths 0 9] {
    puts $out [format "  %8.3f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out

  set channel [open $file]
  puts [read $channel]
  close $channel
}
