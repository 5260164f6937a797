source $::env(BIST_FLOW_DIR)/place_repair.tcl

# HANDSHAKE REGISTERS
source $::env(SPARE_FLOW_DIR)/pin_registers.tcl

# FAR CONTROLLER NETS
source $::env(SPARE_FLOW_DIR)/far_nets.tcl

# SPARE CELLS
source $::env(SPARE_FLOW_DIR)/spares.tcl
