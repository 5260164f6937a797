source $::env(FLOW_DIR)/global_route_report.tcl

# NEW PATHS
source $::env(BIST_FLOW_DIR)/paths.tcl
bist_paths $::env(REPORTS_DIR)/5_global_route_bist_paths.txt "self-test paths after global route, clocks propagated"
