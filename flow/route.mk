# CLOCK TREE
# The project's trunk runs from the clk pin in the north opening to eight taps
# along the middle band, and the builder builds only below the taps, behind
# the clock gates and on clk_cfg. The SRAM clock pins are tap sinks, and
# check-route holds them against their own registers. Liberty's fanout limit
# of 8 binds the tree too, so leaf clusters take at most 8 sinks. CTS_ARGS
# replaces every other CTS variable. The skew bound keeps the tree from
# spending skew on data paths beyond what the port registers allow.
export PRE_CTS_TCL      = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CTS_ARGS         = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3

# Timing is repaired in the hook, once the port budgets follow the tree and
# the clk_cfg root stands beside its pin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/clock_roots.tcl

# GLOBAL ROUTE
# The layer adjustments are in fastroute.tcl, which placement reads too, and
# the router's own change in global_route_layers.tcl.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/global_route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
# Decap cells break M1.b on IHP, so the rows get plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
