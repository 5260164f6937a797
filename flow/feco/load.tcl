# CORNERS
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# ECO REVISION
read_db $::env(FECO_ECO_DB)

# CONSTRAINTS
# The functional ECO is held to the ECO revision's limits.
if { ![info exists ::env(REVISION)] || $::env(REVISION) != "eco" } {
  error "the functional ECO needs REVISION=eco, which gives the 60 ps hold uncertainty and the 1.0 ns transition limit"
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The nets that change are estimated from the placement until they are routed.
estimate_parasitics -placement
read_corner_parasitics $::env(FECO_DIR)/0_eco

# FILL
set ::eco_fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lappend ::eco_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers

# ECO FIGURES
set ::eco_cells [cell_places]
set ::eco_nets [net_pins]
timing_figures $::env(FECO_DIR)/0_eco_timing.txt "ECO revision, its own constraints"
