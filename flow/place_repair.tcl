# PINS
# The pins were placed from the first global placement. They are placed again
# from the cells' final places, so that each pin stands by the registers that
# it meets and each scan pin by the end of its chain.
clear_io_pin_constraints
source $::env(PRE_IO_PLACEMENT_TCL)
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# Setup repair on the placed cells, still with ideal clocks. Hold is repaired
# once the clock tree is built.
repair_timing -setup -setup_margin 0.0
