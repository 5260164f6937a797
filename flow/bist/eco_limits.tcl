# LIMITS
# The sign-off's own: setup and hold slack of zero or more at every corner
# with the final uncertainties, slews up to 1.0 ns, the clock's 150 ps at the
# registers at the typical corner, and Liberty's capacitance and fanout.
source $::env(LP_FLOW_DIR)/size_checks.tcl
set ::eco_slew_limit  1.0
set ::eco_clock_limit 0.15

# Every corner's libraries, the layout, the flow's constraints on the built
# tree and the extraction of that layout, ${stem}_CORNER.spef
proc eco_load { db stem } {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db
  if { ![info exists ::env(REVISION)] || $::env(REVISION) != "eco" } {
    error "the ECO stage needs REVISION=eco, which gives the 60 ps hold uncertainty and the 1.0 ns transition limit"
  }
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  set_slew_limits $::eco_slew_limit $::eco_clock_limit

  # Nets that a repair changes are estimated from the placement until they
  # are routed, so the estimate goes in first and the extraction over it.
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  foreach corner {slow typ fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# The limits missed, from the figures that limit_figures gives
proc eco_misses { figures } {
  set misses [dict get $figures misses]
  foreach corner {slow typ fast} {
    foreach kind {setup hold} {
      set slack [dict get $figures $kind $corner]
      if { $slack < 0 } {
        lappend misses [format "%s %s slack %.3f" $corner $kind $slack]
      }
    }
  }
  return $misses
}

# FAULTS
# For the stage's own test: the buffers that drive the longest signal nets
# are swapped to the weakest one, and their names go into the report.
proc eco_weaken { count } {
  set block [ord::get_db_block]
  set lengths {}
  foreach inst [$block getInsts] {
    if { ![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] || $size == 1 } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    lappend lengths [list $length $inst]
  }
  set weakest [[ord::get_db] findMaster sg13g2_buf_1]
  foreach entry [lrange [lsort -integer -decreasing -index 0 $lengths] 0 [expr { $count - 1 }]] {
    lassign $entry length inst
    puts $::report [format "  fault: %s %s -> sg13g2_buf_1, net of %.0f um" [$inst getName] \
      [[$inst getMaster] getName] [ord::dbu_to_microns $length]]
    $inst swapMaster $weakest
  }
}
