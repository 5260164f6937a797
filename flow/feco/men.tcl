# MEMORY ENABLES
proc macro_tag { macro } {
  return [string map {. _} [regsub {\.u_macro$} $macro ""]]
}

proc worst_slack { args } {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if { $path == "" } {
    return untimed
  }
  return [format %.3f [get_property $path slack]]
}

# Slacks at each macro's A_MEN pin at every corner, as macro -> corner ->
# {setup hold test_mode}: setup through the enable, which is every path
# before the gate is in, hold, and setup from test_mode through the gate
proc men_slacks { macros } {
  set slacks [dict create]
  foreach macro $macros {
    set pin [get_pins $macro/A_MEN]
    set gate feco_men_gate_[macro_tag $macro]
    set gated [expr { [llength [get_cells -quiet $gate]] > 0 }]
    foreach corner $::env(CORNERS) {
      if { $gated } {
        set values [list [worst_slack -path_delay max -corner $corner -through [get_pins $gate/B_N] -to $pin] \
          [worst_slack -path_delay min -corner $corner -to $pin] \
          [worst_slack -path_delay max -corner $corner -through [get_pins $gate/A] -to $pin]]
      } else {
        set values [list [worst_slack -path_delay max -corner $corner -to $pin] \
          [worst_slack -path_delay min -corner $corner -to $pin] none]
      }
      dict set slacks $macro $corner $values
    }
  }
  return $slacks
}
