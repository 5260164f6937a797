# ONE CORNER
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
# The project's SDC, read as after the tree. The flow's written SDC names the
# slow library and can't be read at the other corners.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Clock arrival at a pin, midway between early and late
proc arrival { pin } {
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
}

proc is_macro_pin { pin } {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [[$inst getMaster] isBlock]
}

# REGISTERS BY CLOCK
set block [ord::get_db_block]
set out [open $::env(CHECK_REPORT) w]
puts $out "corner $::env(CHECK_CORNER)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { ![is_macro_pin $pin] } {
      lappend times [arrival $pin]
    }
  }
  if { [llength $times] == 0 } {
    puts $out "clock $name registers 0"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts $out [format "clock %s registers %d min %.3f mean %.3f max %.3f skew %.3f" \
    $name [llength $times] $low $mean $high [expr { $high - $low }]]
}

# MACROS AGAINST THEIR REGISTERS
# The registers at a macro's pins are the members of its strip group.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set macro [$inst getName]
  set macro_pin [get_pins -of_objects [get_cells $macro] -filter "name == A_CLK"]
  set group [$block findGroup "${macro}_registers"]
  set times {}
  if { $group != "NULL" } {
    foreach member [$group getInsts] {
      set clock_pin [get_pins -quiet [$member getName]/CLK]
      if { [llength $clock_pin] > 0 } {
        lappend times [arrival $clock_pin]
      }
    }
  }
  set macro_time [arrival $macro_pin]
  if { [llength $times] == 0 } {
    puts $out [format "macro %s clock %.3f registers 0" $macro $macro_time]
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts $out [format "macro %s clock %.3f registers %d mean %.3f offset %.3f" \
    $macro $macro_time [llength $times] $mean [expr { $macro_time - $mean }]]
}
close $out
