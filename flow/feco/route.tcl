# NETS TO ROUTE AGAIN
# A net is routed again where its pins changed, or where a cell on it was
# resized or moved. Its old wire is removed first.
set block [ord::get_db_block]
set changes [cell_changes $::eco_cells]
set nets [dict create]
dict for {name pins} [net_pins] {
  if { ![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] != $pins } {
    dict set nets $name 1
  }
}
foreach name [concat [dict get $changes resized] [dict get $changes moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] 1
    }
  }
}

set report $::env(FECO_DIR)/5_route.txt
set out [open $report w]
puts $out "nets routed again: [dict size $nets]"
foreach name [lsort [dict keys $nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $out "  $name[expr { [$net getSigType] == "CLOCK" ? " (clock)" : "" }]"
}
close $out

# ROUTE
# The router's report is empty where it leaves no violation. A missing
# report fails the step too.
set drc $::env(FECO_DIR)/5_route_drc.rpt
global_route -end_incremental
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
write_db $::env(FECO_DIR)/5_route.odb
if { [file size $drc] > 0 } {
  error "the router left violations in the functional ECO, listed in $drc"
}
