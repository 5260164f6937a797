# ONE CORNER
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# The limits are those that the constraints set for the ECO revision.
if { $::revision != "eco" } {
  error "the constraints were read for revision $::revision, not eco"
}
set hold_window 0.1   ;# ns, endpoints listed to show the nearest

proc pin_class { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    return sram
  }
  return other
}

set out [open $::env(CHECK_REPORT) w]
puts $out "corner $::env(CHECK_CORNER)"
puts $out "limits hold_uncertainty $::hold_uncertainty max_transition $::max_transition hold_window $hold_window"

# INSTANCES
# Filler cells are left out, as an ECO never changes them. IHP has no tap cells.
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_fill_* $master] && ![string match sg13g2_decap_* $master] } {
    incr instances
  }
}
puts $out "instances $instances"

# HOLD
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $hold_window] {
  set pin [get_property $path_end endpoint]
  puts $out [format "hold %s %s %.4f" [pin_class $pin] [get_full_name $pin] [get_property $path_end slack]]
}

# TRANSITION
# A net takes the class of its slowest pin, and an SRAM or port pin over the
# limit puts the net in that class.
set rank { other 0 port 1 sram 2 }
set slow_nets [dict create]
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  if { ![get_property $pin is_port] && [get_property $pin is_hierarchical] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew == "" || $slew <= $::max_transition } {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  set class [pin_class $pin]
  if { [dict exists $slow_nets $net] } {
    lassign [dict get $slow_nets $net] old_class old_slew
    if { [dict get $rank $old_class] > [dict get $rank $class] } {
      set class $old_class
    }
    set slew [expr { max($slew, $old_slew) }]
  }
  dict set slow_nets $net [list $class $slew]
}
dict for {net figures} $slow_nets {
  puts $out [format "slew %s %s %.4f" [lindex $figures 0] $net [lindex $figures 1]]
}
puts $out "end"
close $out
