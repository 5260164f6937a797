# The low-power derivative's tree script moves every clock gate to the middle
# of its registers. A spare clock gate is fixed in its cluster, so its flop is
# taken off the gated net while that script runs, which then passes the gate
# by, and is put back before the tree is built.
set spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_flop [$inst getName]] } {
    set iterm [$inst findITerm CLK]
    lappend spare_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

source $::env(LP_FLOW_DIR)/clock_tree.tcl

foreach entry $spare_clocks {
  lassign $entry iterm net
  $iterm connect $net
}
utl::info FLW 1140 "[llength $spare_clocks] spare flops back on their clock gates"
