# ONE CORNER
# CHECK_STEP flat times the block from its database, writes every port's worst
# slack, the clock arrivals that its port budgets count from, and a wrapper
# netlist. CHECK_STEP model times that wrapper with the block's Liberty model.
set step $::env(CHECK_STEP)
set folder $::env(CHECK_DIR)
set top $::env(TOP)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

proc slack { port kind } {
  set value [get_property $port slack_$kind]
  if { $value == "INF" || abs($value) > 1e6 } {
    return "none"
  }
  return [format %.4f $value]
}

proc port_slacks { out {label port} } {
  foreach port [lsort [get_ports *]] {
    if { [get_property $port direction] ni {input output} } {
      continue
    }
    puts $out "$label [get_full_name $port] [get_property $port direction] [slack $port max] [slack $port min]"
  }
}

if { $step == "flat" } {

  # FLAT BLOCK
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set out [open $folder/flat.txt w]
  puts $out "corner $::env(CHECK_CORNER)"

  # The port budgets count from one register's clock pin, which the model
  # can't name, so the wrapper adds that pin's arrival to each budget.
  foreach clock {clk clk_cfg} {
    set reference [at_mean_arrival $clock]
    set pin [get_pins [lindex $reference end]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $out "reference $clock [get_full_name $pin] [format %.4f $late] [format %.4f $early]"
  }
  port_slacks $out

  # A model has no common clock path with the chip's, so it can't give back
  # the pessimism that a port path shares with its reference pin. Slack is
  # written again without that credit, for the model to be held to.
  set ::sta_crpr_enabled 0
  port_slacks $out uncredited
  close $out

  # WRAPPER
  set widths [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set base $name
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    set direction [get_property $port direction]
    if { $direction ni {input output} } {
      continue
    }
    if { ![dict exists $widths $base] || [lindex [dict get $widths $base] 1] < $bit } {
      dict set widths $base [list $direction $bit]
    }
  }
  set names [lsort [dict keys $widths]]
  set out [open $folder/wrapper.v w]
  puts $out "module ${top}_wrapper ([join $names {, }]);"
  foreach base $names {
    lassign [dict get $widths $base] direction bit
    if { $bit >= 0 } {
      puts $out "  $direction \[$bit:0\] $base;"
    } else {
      puts $out "  $direction $base;"
    }
  }
  puts $out "  $top block ([join [lmap base $names { string cat ".$base" "($base)" }] {, }]);"
  puts $out "endmodule"
  close $out

} elseif { $step == "model" } {

  # WRAPPER WITH THE MODEL
  read_liberty $::env(CHECK_MODEL)
  read_verilog $folder/wrapper.v
  link_design ${top}_wrapper
  set references [dict create]
  set source [open $folder/flat.txt]
  while { [gets $source line] >= 0 } {
    if { [lindex $line 0] == "reference" } {
      dict set references [lindex $line 1] [lrange $line 3 4]
    }
  }
  close $source
  foreach clock {clk clk_cfg} {
    if { ![dict exists $references $clock] } {
      error "flat.txt has no reference arrival for $clock"
    }
  }

  # The mode's SDC, with each port delay moved by the arrival at its
  # reference pin: late for a launch, early for a capture.
  rename set_input_delay block_set_input_delay
  rename set_output_delay block_set_output_delay
  proc set_input_delay { args } {
    boundary_delay block_set_input_delay 1 $args
  }
  proc set_output_delay { args } {
    boundary_delay block_set_output_delay -1 $args
  }
  proc boundary_delay { command sign arguments } {
    global references
    set options {}
    set value ""
    set objects {}
    set clock ""
    set bounds {}
    for { set index 0 } { $index < [llength $arguments] } { incr index } {
      set word [lindex $arguments $index]
      if { $word in {-clock -reference_pin} } {
        incr index
        if { $word == "-clock" } {
          set clock [lindex $arguments $index]
          lappend options -clock $clock
        }
      } elseif { $word in {-max -min} } {
        lappend bounds $word
      } elseif { [string index $word 0] == "-" && ![string is double $word] } {
        lappend options $word
      } elseif { $value == "" } {
        set value $word
      } else {
        lappend objects $word
      }
    }
    if { $bounds == {} } {
      set bounds {-max -min}
    }
    lassign [dict get $references [get_name [get_clocks $clock]]] arrival_late arrival_early
    foreach bound $bounds {
      if { ($sign > 0) == ($bound == "-max") } {
        set shift $arrival_late
      } else {
        set shift $arrival_early
      }
      $command {*}$options $bound [expr { $value + $sign * $shift }] {*}$objects
    }
  }
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set out [open $folder/model.txt w]
  puts $out "corner $::env(CHECK_CORNER)"
  port_slacks $out
  close $out

} else {
  error "unknown CHECK_STEP $step"
}
