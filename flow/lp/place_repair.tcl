# Setup repair on the placed cells, still with ideal clocks. The pins stay
# where the functional-ECO revision has them.
repair_timing -setup -setup_margin 0.0
