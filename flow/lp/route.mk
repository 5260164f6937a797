# CLOCK TREE
# The builder builds the whole clk tree from the pin, without the base's trunk.
# It balances the branches behind the clock gates against the rest by itself,
# where the trunk hung each gate on a feed buffer by hand, and at 100 to 200
# gates those feeds would break Liberty's fanout limit of 8 on the trunk nets.
# The hook moves every gate to the middle of its registers first, plans the
# levels from the sinks and sets the fanout limit on the design. The leaves
# are bound by that limit and by the slew aim: the aim is the 150 ps that the
# typical corner allows, taken at the builder's slow corner. The registers on
# clk itself lie thinly over the strip, and within a span of 120 um their
# leaves took 2 to 5 of them. A span of 200 um fills those leaves within the
# same aim (1,739 tree buffers against 1,831, 110 ps at typical).
export PRE_CTS_TCL          = $(LP_FLOW_DIR)/clock_tree.tcl
export LP_CLOCK_FANOUT      = 8
export CTS_ARGS             = -sink_clustering_size 8 -sink_clustering_max_diameter 200 -max_skew 0.3 -max_slew 0.15

# A clock gate over the tree's slew aim gets a buffer beside its clock pin,
# and the first buffer of each clock pin is put beside the pin, before the
# base's repair after the tree runs.
export POST_CTS_TCL            = $(LP_FLOW_DIR)/cts.tcl
export CLOCK_PIN_BUFFER        = sg13g2_buf_4
export CLOCK_PIN_BUFFER_PREFIX = lp_gate_clock

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(LP_FLOW_DIR)/final_report.tcl
