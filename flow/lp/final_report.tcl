source $::env(FLOW_DIR)/final_report.tcl

# BOUNDARY
source $::env(LP_FLOW_DIR)/boundary.tcl
set differences [boundary_differences $::env(LP_BOUNDARY_DEF)]
if { [llength $differences] > 0 } {
  utl::error FLW 994 "[llength $differences] differences from $::env(LP_BOUNDARY_DEF), first: [lindex $differences 0]"
}
