source $::env(BIST_FLOW_DIR)/eco_limits.tcl
eco_load $::env(BIST_ECO_OUT) $::env(BIST_ECO_SPEF)

source $::env(SPARE_FLOW_DIR)/far_report.tcl
far_net_report $::env(SPARE_FAR_REPORT) "controller nets to the far repeaters on the final layout, slow corner, extracted as the sign-off extracts"
