# REPORTS
# Judged before detailed routing: overflow is in the log, slack and hold here.
source $::env(FLOW_DIR)/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/5_global_route_summary.txt "after global route and its repair"

source $::env(PROJECT_DIR)/scripts/stage_report.tcl
hold_by_corner $::env(REPORTS_DIR)/5_global_route_summary.txt
hold_buffer_share $::env(REPORTS_DIR)/5_global_route_summary.txt
