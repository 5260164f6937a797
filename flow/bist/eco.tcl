# The routed and filled layout is judged on the sign-off's extraction of it.
# Only where it misses a limit does the stage repair, with the ECO revision's
# margins, and it routes again only the nets that the repair touched.
source $::env(BIST_FLOW_DIR)/eco_limits.tcl
set slew_margin 10     ;# percent
set hold_margin 0.02   ;# ns beyond the 60 ps uncertainty
set setup_margin 0.02  ;# ns

eco_load $::env(BIST_ECO_IN) $::env(BIST_ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set input_cells [cell_places]
set input_nets [net_pins]

set ::report [open $::env(BIST_ECO_DIR)/eco.txt w]
puts $::report "input $::env(BIST_ECO_IN)"
if { [info exists ::env(BIST_ECO_WEAKEN_INPUT)] } {
  eco_weaken $::env(BIST_ECO_WEAKEN_INPUT)
}
set before [limit_figures "before, extracted as the sign-off extracts"]
set misses [eco_misses $before]

if { [llength $misses] == 0 } {
  puts $::report "\nnothing to repair, the layout goes on unchanged"
} else {
  puts $::report "\nmisses to repair: [llength $misses]"

  # FILL
  # The gaps are filled anew after routing, since the router's antenna repair
  # may put diodes where the old fillers stood.
  remove_fillers

  # REPAIR
  # Every edit up to legalization is recorded by the global router, which
  # routes the touched nets again at the end.
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental

  # A register or clock gate pin over the clock's limit gets a buffer of its
  # own beside it, since the tree's wire, not its driver, is what is slow: in
  # bist-route4 a clock gate on a root net of 2 mm read 156 ps at typical
  # behind an sg13g2_buf_16. The buffer's input is a tree pin, held to the
  # data limit like every other.
  set clock_buffers 0
  foreach miss [dict get $before misses] {
    lassign $miss corner kind pin limit value
    if { $kind != "slew" || abs($limit - $::eco_clock_limit) > 1e-6 } {
      continue
    }
    set sink [get_pins -quiet $pin]
    if { [llength $sink] != 1 } {
      error "clock pin $pin of the slew report is not found"
    }
    set inst [sta::sta_to_db_inst [get_property $sink instance]]
    set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
    incr clock_buffers
    # A clock gate's output over the limit drives too much of its own tree:
    # a buffer beside it takes the whole net, and the gate drives only that
    # buffer.
    if { [get_property $sink direction] == "output" } {
      set net [[$inst findITerm [get_property $sink lib_pin_name]] getNet]
      insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_PIN_BUFFER) -location $location \
        -buffer_name bist_eco_clock_buffer_$clock_buffers -net_name bist_eco_clock_net_$clock_buffers
      set net [[$inst findITerm [get_property $sink lib_pin_name]] getNet]
      $net setSigType CLOCK
      foreach iterm [$net getITerms] {
        if { [string match bist_eco_clock_buffer_* [[$iterm getInst] getName]] } {
          [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK
        }
      }
      puts $::report "  clock pin $pin: buffer after it on [$net getName]"
      continue
    }
    insert_buffer -load_pins $sink -buffer_cell $::env(CLOCK_PIN_BUFFER) -location $location \
      -buffer_name bist_eco_clock_buffer_$clock_buffers -net_name bist_eco_clock_net_$clock_buffers
    # The tool appends a number to the net's name, so the net is found at the pin.
    set net [[$inst findITerm [get_property $sink lib_pin_name]] getNet]
    $net setSigType CLOCK
    puts $::report "  clock pin $pin: buffer on [$net getName]"
  }
  if { [llength [dict get $before misses]] > $clock_buffers } {
    repair_design -slew_margin $slew_margin
  }

  # Timing is judged again after those repairs, since a clock pin's buffer
  # delays its registers.
  set timing_misses [eco_misses [limit_figures "after the clock pin and slew repairs, estimates on the changed nets"]]
  if { [lsearch -glob $timing_misses "* setup slack *"] >= 0 } {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  if { [lsearch -glob $timing_misses "* hold slack *"] >= 0 } {
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$::env(BIST_ECO_HOLD_REPAIR)
  }

  # LEGALIZE
  # Only added and resized cells may move.
  set repaired [cell_places]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $input_cells $name] &&
         [dict get $input_cells $name] == [dict get $repaired $name] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGES
  # A net is routed again where its pins changed or a cell on it changed.
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set routed [dict create]
  dict for {name place} [cell_places] {
    if { [dict exists $input_cells $name] } {
      set old [dict get $input_cells $name]
      if { $old == $place } {
        continue
      }
      if { [lindex $old 0] != [lindex $place 0] } {
        dict incr counts resized
        puts $::report "  resized $name [lindex $old 0] -> [lindex $place 0]"
      }
      if { [lrange $old 1 2] != [lrange $place 1 2] } {
        dict incr counts moved
        puts $::report "  moved   $name [microns {*}[lrange $old 1 2]] -> [microns {*}[lrange $place 1 2]]"
      }
    } else {
      dict incr counts added
      puts $::report "  added   $name [lindex $place 0] at [microns {*}[lrange $place 1 2]]"
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set routed [$net getName] 1
      }
    }
  }
  dict for {name place} $input_cells {
    if { [$block findInst $name] == "NULL" } {
      dict incr counts removed
      puts $::report "  removed $name [lindex $place 0]"
    }
  }
  dict for {name pins} [net_pins] {
    if { ![dict exists $input_nets $name] || [dict get $input_nets $name] != $pins } {
      dict set routed $name 1
    }
  }
  puts $::report "cells [join [lmap {kind count} $counts { string cat "$kind $count" }] {, }], nets routed again [dict size $routed]"

  # ROUTE
  # The router's report is empty where it leaves no violation. Rerouted long
  # nets can break the antenna rule again, so repair and routing repeat.
  dict for {name flag} $routed {
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set drc $::env(BIST_ECO_DIR)/route_drc.rpt
  set started [clock seconds]
  global_route -end_incremental
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  for { set round 0 } { $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  }
  puts $::report "routing: [expr { [clock seconds] - $started }] s, antenna rounds $round"
  write_db $::env(BIST_ECO_DIR)/routed.odb
  if { ![file exists $drc] || [file size $drc] > 0 } {
    error "the router left violations, listed in $drc"
  }
  if { [check_antennas -report_file $::env(BIST_ECO_DIR)/antennas.rpt] } {
    error "antenna violations after routing, listed in $::env(BIST_ECO_DIR)/antennas.rpt"
  }

  # FILL
  filler_placement -prefix BIST_ECO_FILL_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

if { [info exists ::env(BIST_ECO_WEAKEN_RESULT)] } {
  eco_weaken $::env(BIST_ECO_WEAKEN_RESULT)
}

# RESULT
# The DEF is what the sign-off's extraction of the result reads.
write_db $::env(BIST_ECO_OUT)
write_def $::env(BIST_ECO_DIR)/eco.def
puts $::report "written $::env(BIST_ECO_OUT)"
close $::report
