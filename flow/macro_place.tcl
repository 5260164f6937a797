set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set gap $::env(MACRO_PAIR_GAP)

# Macros of one master, in the order of the index in their names
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc on_site { x x0 site direction } {
  set sites [expr { ($x - $x0) / $site }]
  if { $direction == "up" } {
    set sites [expr { ceil($sites - 1e-6) }]
  } else {
    set sites [expr { floor($sites + 1e-6) }]
  }
  return [expr { $x0 + $sites * $site }]
}

# MOTION-FIELD BANKS
# Banks 0 to 3 line the north edge with their pins facing south, banks 4 to 7
# the south edge flipped. Each edge has a pair at either end and the opening
# between the pairs.
set banks [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if { [llength $banks] != 8 } {
  utl::error FLW 901 "expected 8 motion-field banks, found [llength $banks]"
}
set bank_width 784.48
set bank_height 191.34
set bank_x [list \
  $core_x0 \
  [on_site [expr { $core_x0 + $bank_width + $gap }] $core_x0 $site_width up] \
  [on_site [expr { $core_x1 - 2 * $bank_width - $gap }] $core_x0 $site_width down] \
  [on_site [expr { $core_x1 - $bank_width }] $core_x0 $site_width down]]

foreach name $banks index {0 1 2 3 4 5 6 7} {
  set x [lindex $bank_x [expr { $index % 4 }]]
  if { $index < 4 } {
    place_macro -macro_name $name -location [list $x [expr { $core_y1 - $bank_height }]] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $core_y0] -orientation MX -exact
  }
}

# MAP MACROS
# A 2 x 2 group at the east end of the middle band. The upper pair faces south
# and the lower pair north, across a shared pin channel.
set maps [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if { [llength $maps] != 4 } {
  utl::error FLW 902 "expected 4 map macros, found [llength $maps]"
}
set map_width 416.64
set map_height 118.78
set middle_y [expr { ($core_y0 + $core_y1) / 2.0 }]
set upper_y [expr { $middle_y + $::env(MAP_CHANNEL) / 2.0 }]
set lower_y [expr { $middle_y - $::env(MAP_CHANNEL) / 2.0 - $map_height }]
set map_x [list \
  [on_site [expr { $core_x1 - 2 * $map_width - $gap }] $core_x0 $site_width down] \
  [on_site [expr { $core_x1 - $map_width }] $core_x0 $site_width down]]

foreach name $maps index {0 1 2 3} {
  set x [lindex $map_x [expr { $index % 2 }]]
  if { $index < 2 } {
    place_macro -macro_name $name -location [list $x [expr { round($upper_y * 200) / 200.0 }]] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x [expr { round($lower_y * 200) / 200.0 }]] -orientation MX -exact
  }
}

# LEGALITY
# Every macro must be fixed inside the core, on the site grid and clear of the others.
set placed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 903 "[$inst getName] lies outside the core"
  }
  set site_dbu [ord::microns_to_dbu $site_width]
  if { ([$box xMin] - [$core xMin]) % $site_dbu != 0 } {
    utl::error FLW 904 "[$inst getName] is off the site grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 905 "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
