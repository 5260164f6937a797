# Setup repair on the placed cells, still with ideal clocks. Hold is repaired
# once the clock tree is built.
repair_timing -setup -setup_margin 0.0
