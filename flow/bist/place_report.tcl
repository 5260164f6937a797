source $::env(LP_FLOW_DIR)/place_report.tcl

# NEW PATHS
source $::env(BIST_FLOW_DIR)/paths.tcl
estimate_parasitics -placement
bist_paths $::env(REPORTS_DIR)/3_place_bist_paths.txt "self-test paths after detailed placement, clocks ideal"
