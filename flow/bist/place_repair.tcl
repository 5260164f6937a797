# Placement repair of the memory BIST derivative: the port registers go to
# their pins first, so that the low-power derivative's setup repair, which
# follows and then moves the chain ends to their pins, sees their wires.
source $::env(BIST_FLOW_DIR)/port_registers.tcl
source $::env(LP_FLOW_DIR)/place_repair.tcl
