# Only the patch's nets are routed. The router otherwise tears up neighbours
# and clock trunks, whatever their wire type, so in this session every other
# routed net becomes a special net with its wiring as fixed shapes, which the
# router only avoids. The routed patch nets are then spliced back into the
# patched DEF.
foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_DIR)/patched.def
set block [ord::get_db_block]

set patch [dict create]
set source [open $::env(MECO_DIR)/patch_nets.txt]
foreach name [split [string trim [read $source]] "\n"] {
  dict set patch $name 1
}
close $source

# HELD WIRING
set held_nets {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $patch [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while { [$itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
set held [llength $held_nets]
utl::info FLW 1210 "$held nets held as fixed shapes, [dict size $patch] patch nets to route"

# ROUTE
source $::env(FASTROUTE_TCL)
source $::env(GLOBAL_ROUTE_LAYERS_TCL)
global_route
set drc $::env(MECO_DIR)/route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
if { ![file exists $drc] } {
  utl::error FLW 1211 "the router wrote no violation report"
}
if { [file size $drc] > 0 } {
  utl::error FLW 1212 "the router left violations on the patch nets, listed in $drc"
}

# ANTENNAS
# A violation on a patch net is mended only by a spare diode on the net, by
# the stage's own script, and no DEF is written while one is left.
set antennas [check_antennas -report_file $::env(MECO_DIR)/antennas.rpt]
utl::info FLW 1213 "antenna violations on the patch nets: $antennas"
if { $antennas > 0 } {
  utl::error FLW 1214 "$antennas antenna violations on the patch nets, listed in antennas.rpt"
}

# Only the patch nets' wiring is taken from this session, so the held shapes
# are dropped before the DEF is written.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $::env(MECO_DIR)/routed_patch.def
