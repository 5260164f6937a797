# KEPT CELLS
# The cells on each port's net keep the buffer at every port as it is. The
# AXI4 read-data valid and write-data ready each load the skid registers of
# the whole bus, and their logic up to those registers was built for its
# wire delay, so every gate of their fanout stays too.
set kept [dict create]
set kept_objects {}
foreach port [get_ports *] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_property $pin instance]
    dict set kept [get_full_name $cell] port
    lappend kept_objects $cell
  }
}

# The memories' inputs have slew limits under 0.6 ns at the slow corner, so
# their drivers stay as well.
foreach macro [get_cells -quiet -filter "ref_name =~ RM_*" *] {
  foreach input [get_pins -quiet -of_objects $macro -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
      set cell [get_property $driver instance]
      if { [get_full_name $cell] != "" && ![dict exists $kept [get_full_name $cell]] } {
        dict set kept [get_full_name $cell] memory
        lappend kept_objects $cell
      }
    }
  }
}
puts $::report "memory input drivers kept: [llength [lsearch -all [dict values $kept] memory]]"

foreach port {fs_rvalid fs_wready} {
  set tree {}
  foreach cell [get_fanout -from [get_ports $port] -only_cells] {
    set name [get_full_name $cell]
    if { $name != "" && ![regexp {^(sg13g2_(sdf|df|dll|slgcp|lgcp)|RM_)} [get_property $cell ref_name]] } {
      lappend tree $name
      lappend kept_objects $cell
    }
  }
  puts $::report "$port fanout up to the registers: [llength $tree] cells kept"
  foreach name $tree {
    dict set kept $name $port
  }
}
set_dont_touch $kept_objects
puts "kept cells: [dict size $kept]"
set ::kept_cells $kept

# CANDIDATES
# A buffer may become any smaller buffer and an inverter any smaller
# inverter, another gate only its drive 1. Registers, clock gates, hold delay
# cells and ties are never sized.
proc smaller_masters { master } {
  if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]
       || [regexp {^sg13g2_(sdf|df|dll|slgcp|lgcp|dlygate|tie|fill|decap|antenna|sighold)} $master] } {
    return {}
  }
  set sizes [expr { $base in {sg13g2_buf sg13g2_inv} ? {1 2 4 8 16} : {1} }]
  set smaller {}
  foreach size $sizes {
    if { $size < $drive && [llength [get_lib_cells -quiet */${base}_$size]] > 0 } {
      lappend smaller ${base}_$size
    }
  }
  return $smaller
}

set block [ord::get_db_block]
set candidates {}
set smaller_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $kept $name] || [$inst isDoNotTouch] } {
    continue
  }
  if { ![dict exists $smaller_of $master] } {
    dict set smaller_of $master [smaller_masters $master]
  }
  set smaller [dict get $smaller_of $master]
  if { [llength $smaller] == 0 } {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend outputs [$iterm getNet]
    }
  }
  if { [llength $outputs] != 1 || [lindex $outputs 0] == "NULL" } {
    continue
  }
  set clock [expr { [[lindex $outputs 0] getSigType] == "CLOCK" }]
  if { $clock && $::env(SIZE_CLOCK_TREE) == 0 } {
    continue
  }
  regexp {_([0-9]+)$} $master -> drive
  lappend candidates [list $name $master $smaller $clock $drive]
}

# Data cells first, then the clock tree, the largest drives first in each.
set candidates [lsort -integer -decreasing -index 4 $candidates]
set candidates [lsort -integer -index 3 $candidates]

# The nets whose slews a swap changes: its output net and the output nets of
# the cells that it drives.
# The nets whose slews a swap changes: its output net first, its input nets,
# which are routed again too, and the output nets of the cells that it drives.
proc swap_nets { name } {
  set cell [get_cells $name]
  set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if { [llength $nets] != 1 } {
    return $nets
  }
  set seen [dict create]
  foreach net [concat $nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]] {
    dict set seen [get_full_name $net] 1
  }
  foreach load [get_pins -quiet -of_objects [lindex $nets 0] -filter "direction == input"] {
    foreach next_net [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_property $load instance] -filter "direction == output"]] {
      if { ![dict exists $seen [get_full_name $next_net]] } {
        dict set seen [get_full_name $next_net] 1
        lappend nets $next_net
      }
    }
  }
  return [concat [lindex $nets 0] [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]] [lrange $nets 1 end]]
}

proc output_slack { name } {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# FLOORS
# No swap may take the worst slack under the margin, or under what it was
# where the input already misses the margin.
set setup_floor [expr { min($::setup_trial, [dict get $::figures_before setup slow]) }]
set hold_floors [dict create]
foreach corner {slow typ fast} {
  dict set hold_floors $corner [expr { min($::hold_trial, [dict get $::figures_before hold $corner]) }]
}

# A swap fits locally where the nets that it touches keep their slews under
# the limit, its output net under a lower one, and its output its load limit, 0.3 pF for each unit of drive
# in this kit. An output net with a memory pin or on the clock is checked
# against all its limits, since the memories' own slew limits are lower and
# a clock's holds at typical. What one swap does to another's
# nets is left to the check of the whole layout after the groups.
proc swap_fits { nets drive clock } {
  set output [lindex $nets 0]
  foreach net $nets {
    set limit [expr { $net == $output ? $::output_trial : $::slew_limit }]
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin slew_max] > $limit } {
        return slew
      }
      if { $net == $output && [string match RM_* [get_property [get_property $pin instance] ref_name]] } {
        set clock 1
      }
    }
  }
  if { $clock && [llength [limit_misses -net $output]] > 0 } {
    return slew
  }
  if { [get_property $output capacitance] > 0.3 * $drive } {
    return capacitance
  }
  return ""
}

# The worst slacks against their floors, checked for a group of swaps at once
# since a swap on a reset or scan tree retimes thousands of ends.
proc floors_hold {} {
  if { [worst_slack -max -corner slow] < $::setup_floor } {
    return 0
  }
  foreach corner {slow typ fast} {
    if { [worst_slack -min -corner $corner] < [dict get $::hold_floors $corner] } {
      return 0
    }
  }
  return 1
}

# TRIALS
# Each cell tries its smaller masters from the smallest up and keeps the
# first that fits locally. Cells whose paths keep less than 0.2 ns over the
# trials' setup margin before any swap are not tried.
set slacks [dict create]
foreach candidate $candidates {
  set name [lindex $candidate 0]
  dict set slacks $name [output_slack $name]
}
set trials [dict create]
set refused [dict create]
set started [clock seconds]
set tried 0
puts "candidates: [llength $candidates]"
foreach candidate $candidates {
  lassign $candidate name master smaller clock
  if { [incr tried] % 500 == 0 } {
    puts "tried $tried, fitting [dict size $trials], [expr { [clock seconds] - $started }] s"
    flush stdout
  }
  set slack [dict get $slacks $name]
  if { $slack != "" && $slack < $::setup_trial + 0.2 } {
    dict incr refused "$master setup"
    continue
  }
  set nets [swap_nets $name]
  set reason ""
  foreach target $smaller {
    replace_cell $name $target
    regexp {_([0-9]+)$} $target -> drive
    set reason [swap_fits $nets $drive $clock]
    if { $reason == "" } {
      dict set trials $name [list $master $target $clock]
      break
    }
    replace_cell $name $master
  }
  if { $reason != "" } {
    dict incr refused "$master $reason"
  }
}
puts $::report [format "\nlocal trials: %d candidates, %d fit, %d s" [llength $candidates] [dict size $trials] \
  [expr { [clock seconds] - $started }]]

# GROUPS
# The swaps that fit are undone and made again in groups of 256, data cells
# before the clock tree. A group that takes a worst slack under its floor is
# undone and tried again in halves, down to single cells.
dict for {name trial} $trials {
  replace_cell $name [lindex $trial 0]
}
set swaps [dict create]
set checks 0
proc settle { names } {
  foreach name $names {
    replace_cell $name [lindex [dict get $::trials $name] 1]
  }
  incr ::checks
  if { [floors_hold] } {
    foreach name $names {
      dict set ::swaps $name [dict get $::trials $name]
    }
    return
  }
  foreach name $names {
    replace_cell $name [lindex [dict get $::trials $name] 0]
  }
  set count [llength $names]
  if { $count == 1 } {
    dict incr ::refused "[lindex [dict get $::trials $names] 0] slack"
    return
  }
  settle [lrange $names 0 [expr { $count / 2 - 1 }]]
  settle [lrange $names [expr { $count / 2 }] end]
}
set names [dict keys $trials]
for {set first 0} {$first < [llength $names]} {incr first 256} {
  settle [lrange $names $first [expr { $first + 255 }]]
  puts "settled [expr { min($first + 256, [llength $names]) }] of [llength $names], kept [dict size $swaps], $checks checks, [expr { [clock seconds] - $started }] s"
  flush stdout
}
puts $::report [format "slack checks: %d, swaps kept: %d, %d s" $checks [dict size $swaps] [expr { [clock seconds] - $started }]]

# WHOLE LAYOUT
# A limit missed anywhere undoes the swapped cells that drive the pin's net
# or the inputs of its driver, until none is missed.
for {set round 1} {$round <= 5} {incr round} {
  set misses [limit_misses]
  if { [llength $misses] == 0 } {
    break
  }
  set undone 0
  foreach miss $misses {
    set pin [get_pins -quiet [lindex $miss 2]]
    if { $pin == "" } {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    foreach driver $drivers {
      set cell [get_property $driver instance]
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        lappend drivers {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
      }
    }
    foreach driver $drivers {
      set name [get_full_name [get_property $driver instance]]
      if { [dict exists $swaps $name] } {
        replace_cell $name [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
        dict incr refused "[lindex [dict get $trials $name] 0] limit"
        incr undone
      }
    }
  }
  puts $::report "limit misses after the groups, round $round: [llength $misses], swaps undone: $undone"
  if { $undone == 0 } {
    break
  }
}

# APPLY
# The swaps are undone and made again inside an incremental session of the
# global router, which then routes exactly the nets of the swapped cells.
dict for {name swap} $swaps {
  replace_cell $name [lindex $swap 0]
}
foreach script $::env(SIZE_ROUTE_SETUP) {
  source $script
}
global_route -start_incremental
dict for {name swap} $swaps {
  replace_cell $name [lindex $swap 1]
}

# FAULTS
# SIZE_FAULT gives pairs of a cell and a master that are swapped regardless
# of every check, for the test of the stage's own limits.
if { [info exists ::env(SIZE_FAULT)] && $::env(SIZE_FAULT) != "" } {
  foreach {name master} $::env(SIZE_FAULT) {
    set cell [get_cells $name]
    unset_dont_touch $cell
    dict set swaps $name [list [get_property $cell ref_name] $master 0]
    replace_cell $name $master
    puts $::report "fault: $name swapped to $master"
  }
}

# REPORT
set counts [dict create]
dict for {name swap} $swaps {
  lassign $swap from to clock
  dict incr counts "[expr { $clock ? "clock" : "data " }] $from -> $to"
}
puts $::report "cells swapped by type:"
foreach key [lsort [dict keys $counts]] {
  puts $::report [format "  %-44s %6d" $key [dict get $counts $key]]
}
puts $::report "cells left as they are, by reason:"
foreach key [lsort [dict keys $refused]] {
  puts $::report [format "  %-44s %6d" $key [dict get $refused $key]]
}
set out [open $::env(SIZE_DIR)/swaps.txt w]
dict for {name swap} $swaps {
  puts $out "$name [join $swap { }]"
}
close $out
set ::swaps $swaps
flush $::report
