# CELLS AND NETS
# Filler cells are left out: they are taken out at the start and put back last.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Cells added, removed, resized and moved since the places given, as a dict
# of four lists of names
proc cell_changes { before } {
  set after [cell_places]
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name place} $after {
    if { ![dict exists $before $name] } {
      dict lappend changes added $name
      continue
    }
    set old [dict get $before $name]
    if { [lindex $old 0] != [lindex $place 0] } {
      dict lappend changes resized $name
    }
    if { [lrange $old 1 2] != [lrange $place 1 2] } {
      dict lappend changes moved $name
    }
  }
  dict for {name place} $before {
    if { ![dict exists $after $name] } {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc write_cell_changes { file title before } {
  set changes [cell_changes $before]
  set block [ord::get_db_block]
  set out [open $file a]
  puts $out "$title"
  foreach kind {added resized removed moved} {
    puts $out [format "  %s: %d" $kind [llength [dict get $changes $kind]]]
  }
  foreach name [dict get $changes added] {
    set inst [$block findInst $name]
    puts $out [format "  added   %-28s %-20s at %s" $name [[$inst getMaster] getName] [microns [$inst getLocation]]]
  }
  foreach name [dict get $changes resized] {
    puts $out [format "  resized %-28s %s -> %s" $name [lindex [dict get $before $name] 0] \
      [[[$block findInst $name] getMaster] getName]]
  }
  foreach name [dict get $changes removed] {
    puts $out [format "  removed %-28s %s" $name [lindex [dict get $before $name] 0]]
  }
  foreach name [dict get $changes moved] {
    puts $out [format "  moved   %-28s %s -> %s" $name [microns [lrange [dict get $before $name] 1 2]] \
      [microns [[$block findInst $name] getLocation]]]
  }
  close $out
  return $changes
}

proc microns { point } {
  return [format "(%.2f, %.2f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

# TIMING FIGURES
# Nets with a pin over the transition limit, as the ECO forecast counts them,
# with the worst slew of each
proc nets_over_transition { limit } {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if { $slew == "" || $slew <= $limit } {
      continue
    }
    set net [get_net -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set name [get_full_name $net]
    if { ![dict exists $nets $name] || [dict get $nets $name] < $slew } {
      dict set nets $name $slew
    }
  }
  return $nets
}

proc timing_figures { file title } {
  set out [open $file w]
  puts $out $title
  puts $out [format "%-6s %8s %8s %6s %8s %8s %6s" corner WNS TNS ends hold "hold TNS" ends]
  foreach corner $::env(CORNERS) {
    set figures {}
    foreach delay {max min} {
      set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $failing {
        set total [expr { $total + [get_property $path slack] }]
      }
      lappend figures [get_property [lindex $worst 0] slack] $total [llength $failing]
    }
    lassign $figures wns tns setup_ends hold hold_tns hold_ends
    puts $out [format "%-6s %8.3f %8.3f %6d %8.3f %8.3f %6d" $corner $wns $tns $setup_ends $hold $hold_tns $hold_ends]
  }
  set over [nets_over_transition 1.0]
  puts $out [format "nets over 1.0 ns transition: %d" [dict size $over]]
  dict for {net slew} $over {
    puts $out [format "  %-40s %.3f ns" $net $slew]
  }
  close $out

  set channel [open $file]
  puts [read $channel]
  close $channel
}
