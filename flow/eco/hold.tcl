# HOLD PATHS
# Every end under the margin at some corner is read before the repair, with
# the setup slack at slow of the same end. The margin covers the nets that are
# routed again and the extraction's difference from sign-off's.
set hold_margin 0.02   ;# ns, beyond the 60 ps of uncertainty
set ends [dict create]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    dict lappend ends [get_full_name [get_property $path endpoint]] \
      [list $corner [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}

proc end_pin { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_ports $name]
  }
  return $pin
}

proc setup_slack { name } {
  set path [find_timing_paths -path_delay max -corner slow -to [end_pin $name]]
  if { [llength $path] == 0 } {
    return "untimed"
  }
  return [format "%.3f" [get_property [lindex $path 0] slack]]
}

set report $::env(ECO_DIR)/2_hold.txt
set out [open $report w]
puts $out [format "ends under %.3f ns of hold slack before repair: %d" $hold_margin [dict size $ends]]
set setup_before [dict create]
dict for {end paths} $ends {
  dict set setup_before $end [setup_slack $end]
  foreach path $paths {
    lassign $path corner slack start
    puts $out [format "  %-5s %7.3f  %s -> %s (setup at slow %s)" $corner $slack $start $end [dict get $setup_before $end]]
  }
}
close $out

# REPAIR
# Logic stays as it is, with no pin swaps. The layout tool's own options for
# this repair come from the tools' settings (ECO_HOLD_REPAIR).
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$::env(ECO_HOLD_REPAIR)

set changes [write_cell_changes $report "cells changed by the hold repair:" $::transition_cells]
set fixed [concat [dict get $changes added] [dict get $changes resized]]

# WHERE THE FIXES WENT
set out [open $report a]
puts $out "ends after repair (hold slack, setup at slow before -> after, cells of this repair on the path):"
dict for {end paths} $ends {
  foreach path $paths {
    set corner [lindex $path 0]
    set worst [lindex [find_timing_paths -path_delay min -corner $corner -to [end_pin $end]] 0]
    set cells {}
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set cell [get_full_name [get_property $pin instance]]
      if { [lsearch -exact $fixed $cell] >= 0 && [lsearch -exact $cells $cell] < 0 } {
        lappend cells $cell
      }
    }
    puts $out [format "  %-5s %7.3f  %s  setup %s -> %s  %s" $corner [get_property $worst slack] $end \
      [dict get $setup_before $end] [setup_slack $end] [expr { [llength $cells] ? [join $cells " "] : "none" }]]
  }
}
close $out
set ::hold_cells [cell_places]
write_db $::env(ECO_DIR)/2_hold.odb
