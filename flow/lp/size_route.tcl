# LEGALIZE
# A smaller cell keeps its origin and lies inside its old sites, so it is
# legal where it stands. The detailed placer only checks that, with every
# other cell locked.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $::swaps [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name place} $::input_cells {
  lassign $place master x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  if { $x != $new_x || $y != $new_y } {
    incr moved
    puts $::report "  moved by legalization: $name [microns $x $y] -> [microns $new_x $new_y]"
  }
}
puts $::report "\ncells moved by legalization: $moved"

# NETS TO ROUTE AGAIN
# Every net on a pin of a swapped cell, since the pins of the smaller
# master lie elsewhere in the cell. Its old wire is removed first.
set ::routed_nets [dict create]
dict for {name swap} $::swaps {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set ::routed_nets [$net getName] [$net getSigType]
    }
  }
}
dict for {name pins} [net_pins] {
  if { ![dict exists $::input_nets $name] || [dict get $::input_nets $name] != $pins } {
    error "net $name changed its pins, which a swap never does"
  }
}
set clock_nets 0
dict for {name type} $::routed_nets {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr clock_nets [expr { $type == "CLOCK" }]
}
puts $::report "nets routed again: [dict size $::routed_nets], clock nets among them: $clock_nets"

# ROUTE
# The router's report is empty where it leaves no violation.
set drc $::env(SIZE_DIR)/route_drc.rpt
set started [clock seconds]
global_route -end_incremental
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
puts $::report "routing: [expr { [clock seconds] - $started }] s"
write_db $::env(SIZE_DIR)/routed.odb
if { ![file exists $drc] || [file size $drc] > 0 } {
  error "the router left violations, listed in $drc"
}

# FILL
# The gaps are filled anew. The input's fillers can't simply go back, since
# the router's antenna repair places its diodes in the gaps that they left.
filler_placement -prefix SIZE_FILL_ $::env(FILL_CELLS)
set new_fillers 0
foreach inst [$block getInsts] {
  incr new_fillers [string match SIZE_FILL_* [$inst getName]]
}
global_connect
check_placement -verbose
puts $::report "fillers of the input: [llength $::input_fillers], fillers placed: $new_fillers"
flush $::report
