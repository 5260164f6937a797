# ONE CORNER, ONE MODE
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

proc worst_slack { delay pin } {
  set path [lindex [find_timing_paths -path_delay $delay -to $pin -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if { $path == "" } {
    return untimed
  }
  return [format %.3f [get_property $path slack]]
}

# A_MEN PINS
# The logic value that the mode's case analysis gives each pin (0, 1, or X
# where it toggles) and its worst setup and hold slack.
set out [open $::env(CHECK_REPORT) w]
puts $out "corner $::env(CHECK_CORNER) mode $::env(CHECK_MODE)"
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [get_pins [$inst getName]/A_MEN]
  puts $out [format "men %s value %s setup %s hold %s" [$inst getName] [sta::pin_sim_logic_value $pin] \
    [worst_slack max $pin] [worst_slack min $pin]]
}
close $out
