source $::env(LP_FLOW_DIR)/boundary.tcl
set block [ord::get_db_block]

# MACROS
# Every macro takes its place and orientation in the functional-ECO
# revision's final DEF.
set macros [boundary_macros $::env(LP_BOUNDARY_DEF) $::macro_masters]
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr count
  }
}
if { [llength $macros] != 12 || $count != 12 } {
  utl::error FLW 986 "expected 12 macros, found [llength $macros] in $::env(LP_BOUNDARY_DEF) and $count in the netlist"
}
foreach macro $macros {
  lassign $macro name master x y orient
  set orientation [dict get {N R0 FS MX S R180 FN MY} $orient]
  place_macro -macro_name $name -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
    -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# CHECKS
# Pins and macros must both match the DEF, and the centre of every pin must
# lie at least the row halo from every macro, as the base's pin regions have
# it. That holds the north and south openings clear.
set differences [boundary_differences $::env(LP_BOUNDARY_DEF)]
if { [llength $differences] > 0 } {
  utl::error FLW 987 "[llength $differences] differences from $::env(LP_BOUNDARY_DEF), first: [lindex $differences 0]"
}
set halo [ord::microns_to_dbu $::env(MACRO_ROW_HALO)]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set pin_box [$bpin getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      set dx [expr { max(0, [$box xMin] - $x, $x - [$box xMax]) }]
      set dy [expr { max(0, [$box yMin] - $y, $y - [$box yMax]) }]
      if { $dx < $halo && $dy < $halo } {
        utl::error FLW 988 "pin [$bterm getName] lies within the row halo of [$inst getName]"
      }
    }
  }
}
utl::info FLW 989 "12 macros placed as in $::env(LP_BOUNDARY_DEF), every pin clear of them"
