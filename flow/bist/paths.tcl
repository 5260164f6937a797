# NEW PATHS
# Each group of BIST_PATHS is {name from to}, where from and to are lists of
# instance patterns, of which the registers count: their clock pins as
# starts, their D pins as ends. A pattern that holds a slash names pins. The
# worst setup path at the slow corner and the worst hold path at the fast
# one are reported for each group.
proc bist_objects { patterns pin } {
  set found {}
  foreach pattern $patterns {
    if { [string first "/" $pattern] >= 0 } {
      lappend found {*}[get_pins -quiet $pattern]
      continue
    }
    foreach object [get_pins -quiet $pattern/$pin] {
      if { [string match sg13g2_sdf* [get_property [get_property $object instance] ref_name]] } {
        lappend found $object
      }
    }
  }
  return $found
}

proc bist_worst { delay corner from to } {
  set paths [find_timing_paths -path_delay $delay -corner $corner -from $from -to $to \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return [list "" 0 "" ""]
  }
  set worst [lindex $paths 0]
  return [list [get_property $worst slack] [llength $paths] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

proc bist_paths { file title } {
  set out [open $file w]
  puts $out $title
  puts $out [format "%-22s %6s %6s %10s %10s  %s" group starts ends "setup slow" "hold fast" "worst setup and hold paths"]
  foreach group $::env(BIST_PATHS) {
    lassign $group name from_pattern to_pattern
    set from [bist_objects $from_pattern CLK]
    set to [bist_objects $to_pattern D]
    if { [llength $from] == 0 || [llength $to] == 0 } {
      puts $out [format "%-22s no match: %d for %s, %d for %s" $name [llength $from] $from_pattern \
        [llength $to] $to_pattern]
      continue
    }
    lassign [bist_worst max slow $from $to] setup setup_ends setup_start setup_end
    lassign [bist_worst min fast $from $to] hold hold_ends hold_start hold_end
    if { $setup == "" } {
      puts $out [format "%-22s %6d %6d no timed path" $name [llength $from] [llength $to]]
      continue
    }
    if { $hold != "" } {
      set hold [format "%.3f" $hold]
    }
    puts $out [format "%-22s %6d %6d %10.3f %10s  %s -> %s" $name [llength $from] $setup_ends $setup $hold \
      $setup_start $setup_end]
    puts $out [format "%-22s %6s %6s %10s %10s  %s -> %s" "" "" "" "" "" $hold_start $hold_end]
  }
  close $out

  set channel [open $file]
  puts [read $channel]
  close $channel
}
