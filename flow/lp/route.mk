# CLOCK TREE
# The builder builds the whole clk tree from the pin, without the base's trunk.
# It balances the branches behind the clock gates against the rest by itself,
# where the trunk hung each gate on a feed buffer by hand, and at 100 to 200
# gates those feeds would break Liberty's fanout limit of 8 on the trunk nets.
# The hook moves every gate to the middle of its registers first, plans the
# levels from the sinks and sets the fanout limit on the design.
export PRE_CTS_TCL          = $(LP_FLOW_DIR)/clock_tree.tcl
export LP_CLOCK_FANOUT      = 8
export LP_CLOCK_SINK_SLEW   = 0.15
export CTS_ARGS             = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3 \
                              -max_sink_slew $(LP_CLOCK_SINK_SLEW)

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(LP_FLOW_DIR)/final_report.tcl
