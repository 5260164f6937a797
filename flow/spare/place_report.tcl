source $::env(BIST_FLOW_DIR)/place_report.tcl

# FAR CONTROLLER NETS
source $::env(SPARE_FLOW_DIR)/far_report.tcl
far_net_report $::env(REPORTS_DIR)/3_place_far_nets.txt "controller nets to the far repeaters after detailed placement, slow corner, placement estimates"
