# GLOBAL ROUTER
# Every edit from here to the end of legalization is recorded by the global
# router, which routes the touched nets again when the session closes.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# REPAIR
# The margin keeps slews 10% under the limit, for the nets that are routed
# again and for the extraction's difference from sign-off's: with 5% on
# route-8, sign-off read 0.959 ns on a pin where the ECO read 0.947.
set report $::env(ECO_DIR)/1_transition.txt
set out [open $report w]
puts $out "nets over 1.0 ns transition before repair:"
dict for {net slew} [nets_over_transition 1.0] {
  puts $out [format "  %-40s %.3f ns" $net $slew]
}
close $out

repair_design -slew_margin 10

write_cell_changes $report "cells changed by the transition repair:" $::base_cells
set ::transition_cells [cell_places]
write_db $::env(ECO_DIR)/1_transition.odb
