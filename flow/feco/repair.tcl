# BEFORE REPAIR
# The new nets are estimated from the placement here.
set report $::env(FECO_DIR)/3_repair.txt
set hold_margin 0.02   ;# ns, beyond the 60 ps of uncertainty, as in the ECO
set out [open $report w]
puts $out "nets over 0.9 ns transition before repair:"
dict for {net slew} [nets_over_transition 0.9] {
  puts $out [format "  %-40s %.3f ns" $net $slew]
}
puts $out [format "ends under %.3f ns of hold slack before repair:" $hold_margin]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    puts $out [format "  %-5s %7.3f  %s" $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $out

# REPAIR
# The ECO's own margins: slews 10% under the limit and hold 20 ps beyond the
# uncertainty at the ends that miss it. The ECO revision meets both, so only
# the nets and ends that this ECO changed can be repaired. The gates stay as
# they are.
set_dont_touch [get_cells $::men_gates]
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$::env(FECO_HOLD_REPAIR)
unset_dont_touch [get_cells $::men_gates]

write_cell_changes $report "cells changed by the repair:" $::tree_cells
set ::repair_cells [cell_places]
write_db $::env(FECO_DIR)/3_repair.odb
