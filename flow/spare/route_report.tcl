source $::env(BIST_FLOW_DIR)/global_route_report.tcl

# FAR CONTROLLER NETS
source $::env(SPARE_FLOW_DIR)/far_report.tcl
far_net_report $::env(REPORTS_DIR)/5_global_route_far_nets.txt "controller nets to the far repeaters after global route, slow corner, global-route estimates"
