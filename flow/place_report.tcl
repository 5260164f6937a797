# PLACED VIEWS
# The DEF and netlist feed the early sign-off, the equivalence check and the pictures.
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog $::env(RESULTS_DIR)/3_5_place_dp.v

# CONSTRAINT CHECKS
source $::env(FLOW_DIR)/constraint_check.tcl

# TIMING AND AREA
source $::env(FLOW_DIR)/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/3_place_summary.txt "after detailed placement"

source $::env(PROJECT_DIR)/scripts/eco_forecast.tcl
eco_forecast $::env(REPORTS_DIR)/3_place_eco_forecast.txt
