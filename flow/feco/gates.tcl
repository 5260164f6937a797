# GLOBAL ROUTER
# Every edit from here to the end of legalization is recorded by the global
# router, which routes the touched nets again when the session closes.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# MACROS AND ENABLES
# The macros are found by master and each A_MEN pin's net by the timer, so
# that a missing macro or a pin without a driver stops the step.
set block [ord::get_db_block]
set macro_counts {RM_IHPSG13_1P_512x64_c2_bm_bist 8 RM_IHPSG13_1P_256x32_c2_bm_bist 4}
set macro_names {}
dict for {master count} $macro_counts {
  set found [get_cells -hierarchical -filter "ref_name == $master" *]
  if { [llength $found] != $count } {
    error "found [llength $found] instances of $master, not $count"
  }
  foreach cell $found {
    lappend macro_names [get_full_name $cell]
  }
}
set ::men_macros [lsort $macro_names]
set ::men_before [men_slacks $::men_macros]

# GATES
# sg13g2_nor2b_1 gives !(A | !B_N): the enable on B_N, test_mode on A. Each
# gate takes the A_MEN pin alone off the enable net, whose other loads stay.
# It joins the group of its macro's registers, whose fence along the pin
# edge keeps every other cell out.
set gate_master [[ord::get_db] findMaster sg13g2_nor2b_1]
set ::men_gates {}
set out [open $::env(FECO_DIR)/1_gates.txt w]
puts $out [format "%-22s %-32s %-14s %-28s %11s  %-32s %s" macro master "enable net" driver "other loads" gate "placed at"]
foreach name $::men_macros {
  set enable [get_nets -of_objects [get_pins $name/A_MEN]]
  if { [llength $enable] != 1 } {
    error "$name/A_MEN is on no net"
  }
  set drivers [get_pins -of_objects $enable -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    error "the net of $name/A_MEN has [llength $drivers] drivers"
  }
  set other_loads [expr { [llength [get_pins -of_objects $enable]] - 2 }]

  set macro [$block findInst $name]
  set men_pin [$macro findITerm A_MEN]
  set enable_net [$men_pin getNet]
  set group [$block findGroup ${name}_registers]
  if { $group == "NULL" } {
    error "$name has no group of registers"
  }
  set tag [macro_tag $name]
  set gate [odb::dbInst_create $block $gate_master feco_men_gate_$tag]
  $group addInst $gate
  set men_net [odb::dbNet_create $block feco_men_$tag]
  $men_pin disconnect
  $men_pin connect $men_net
  [$gate findITerm Y] connect $men_net
  [$gate findITerm B_N] connect $enable_net
  place_near $gate {*}[center [$men_pin getBBox]]
  lappend ::men_gates [$gate getName]

  puts $out [format "%-22s %-32s %-14s %-28s %11d  %-32s %s" $name [[$macro getMaster] getName] \
    [get_full_name $enable] [get_full_name $drivers] $other_loads [$gate getName] [microns [$gate getLocation]]]
}
close $out
write_db $::env(FECO_DIR)/1_gates.odb
