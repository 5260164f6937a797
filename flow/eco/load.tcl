# CORNERS
# make eco adds the typical corner to the flow's two, so that hold is repaired
# at every corner that sign-off times.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# FROZEN BASE
read_db $::env(ECO_BASE_DB)

# CONSTRAINTS
if { ![info exists ::env(REVISION)] || $::env(REVISION) != "eco" } {
  error "the ECO needs REVISION=eco, which gives the 60 ps hold uncertainty and the 1.0 ns transition limit"
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Nets that the ECO changes are estimated from the placement until they are
# routed, so the estimate goes in first and the extraction over it.
estimate_parasitics -placement
read_corner_parasitics $::env(ECO_DIR)/0_base

# FILL
# The base's filler cells are kept aside and put back where the ECO leaves
# their sites free.
set ::base_fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lappend ::base_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers

# BASE FIGURES
set ::base_cells [cell_places]
set ::base_nets [net_pins]
timing_figures $::env(ECO_DIR)/0_base_timing.txt "frozen base, ECO constraints"
