# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# FIXED PINS
# Every signal pin takes the shape and place that it has in the functional-ECO
# revision's final DEF, fixed before anything is placed (FIRM is the
# database's name for DEF's FIXED).
source $::env(LP_FLOW_DIR)/boundary.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [boundary_pins $::env(LP_BOUNDARY_DEF)] units pins
set scale [boundary_scale $units]
foreach pin $pins {
  lassign $pin name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 983 "$name of $::env(LP_BOUNDARY_DEF) is no port of the netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] \
    [expr { $x0 * $scale }] [expr { $y0 * $scale }] [expr { $x1 * $scale }] [expr { $y1 * $scale }]
  $bpin setPlacementStatus FIRM
}

set missing [boundary_differences $::env(LP_BOUNDARY_DEF)]
set missing [lsearch -all -inline -not $missing "macro *"]
if { [llength $missing] > 0 } {
  utl::error FLW 984 "[llength $missing] pins differ from $::env(LP_BOUNDARY_DEF), first: [lindex $missing 0]"
}
utl::info FLW 985 "[llength $pins] pins fixed as in $::env(LP_BOUNDARY_DEF)"
