# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# is known only now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup at the slow corner and hold at both, with the hold margin that the
# SRAM inputs need (HOLD_SLACK_MARGIN).
repair_timing -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# REPORTS
source $::env(FLOW_DIR)/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/4_cts_summary.txt "after the clock tree and its repair"

source $::env(PROJECT_DIR)/scripts/stage_report.tcl
hold_by_corner $::env(REPORTS_DIR)/4_cts_summary.txt
hold_buffer_share $::env(REPORTS_DIR)/4_cts_summary.txt
