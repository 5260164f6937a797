# CLOCK GATES ON UPPER TREE NETS
# The builder hangs some clock gates on its upper nets, whose wire it doesn't
# bound by the slew aim: on the sign-off's extraction store.bank_gate read
# 156 ps at typical on a root net of 2 mm (bist-route4), and three store
# gates 246 to 301 ps (bist-route5). Each gate whose clock pin is over the
# builder's aim at the slow corner gets a buffer of its own beside it here,
# before the repair after the tree, so that hold into its registers is
# repaired with the flow's margin.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set aim [lindex $::env(CTS_ARGS) [expr { [lsearch -exact $::env(CTS_ARGS) -max_slew] + 1 }]]
set buffered 0
foreach pin [get_pins */CLK] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set slew [get_property $pin slew_max]
  if { ![string match *slgcp* [[$inst getMaster] getName]] || $slew <= $aim } {
    continue
  }
  incr buffered
  insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_PIN_BUFFER) \
    -location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] \
    -buffer_name $::env(CLOCK_PIN_BUFFER_PREFIX)_buffer_$buffered -net_name $::env(CLOCK_PIN_BUFFER_PREFIX)_net_$buffered
  # The tool appends a number to the net's name, so the net is found at the pin.
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  utl::info FLW 1020 [format "%s: clock pin at %.3f ns, buffered" [$inst getName] $slew]
}
utl::info FLW 1021 "$buffered clock gates over the tree's aim of $aim ns buffered"
