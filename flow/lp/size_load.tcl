# CORNERS
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# ROUTED DATABASE
# The DEF is for the power estimate.
read_db $::env(SIZE_IN)
write_def $::env(SIZE_DIR)/input.def

# CONSTRAINTS
if { ![info exists ::env(REVISION)] || $::env(REVISION) != "eco" } {
  error "the downsizing stage needs REVISION=eco, which gives the 60 ps hold uncertainty and the 1.0 ns transition limit"
}
set ::clock_tree_built 1
read_sdc $::env(SIZE_SDC)
set_propagated_clock [all_clocks]

# The limits are lowered to the trials' margins, which every check of the
# stage reads. The clock limit holds at the typical corner alone.
set_slew_limits $::slew_trial $::clock_trial

# SIGN-OFF PARASITICS
# The sign-off's extraction of this very database, one file a corner. The
# swaps are judged on it, and only the nets routed again are extracted anew.
foreach corner {slow typ fast} {
  set spef [dict get $::env(SIZE_SPEF) $corner]
  if { ![file exists $spef] } {
    error "no sign-off parasitics for $corner: $spef"
  }
  read_spef -corner $corner $spef
}

# FILL
# Fillers are kept aside and put back after routing.
set ::input_fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lappend ::input_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
if { [llength $::input_fillers] > 0 } {
  remove_fillers
}

# FIGURES BEFORE
set ::input_cells [cell_places]
set ::input_nets [net_pins]
set ::report [open $::env(SIZE_DIR)/size.txt w]
puts $::report "input $::env(SIZE_IN)"
puts $::report "parasitics $::env(SIZE_SPEF)"
puts $::report "fillers kept aside: [llength $::input_fillers]"
set ::figures_before [limit_figures "before, sign-off parasitics"]
