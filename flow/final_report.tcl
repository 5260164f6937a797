# REPORTS ON THE EXTRACTED LAYOUT
source $::env(FLOW_DIR)/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/6_final_summary.txt "after routing, extracted"

source $::env(PROJECT_DIR)/scripts/stage_report.tcl
hold_by_corner $::env(REPORTS_DIR)/6_final_summary.txt
hold_buffer_share $::env(REPORTS_DIR)/6_final_summary.txt

source $::env(PROJECT_DIR)/scripts/eco_forecast.tcl
eco_forecast $::env(REPORTS_DIR)/6_final_eco_forecast.txt
