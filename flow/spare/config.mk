# The spare-cell revision keeps every setting of the memory BIST derivative
# but those below. The BIST derivative's file is included rather than copied,
# as it includes the low-power derivative's, and it is locked with the
# released revisions.
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SPARE_FLOW_DIR = $(PROJECT_DIR)/flow/spare

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/spare_synth/slice_conceal.v

# BOUNDARY
# Pins and macros are those of the BIST derivative's final DEF.
export LP_BOUNDARY_DEF ?= $(PROJECT_DIR)/build/bist/final/slice_conceal.def

include $(PROJECT_DIR)/flow/bist/config.mk

# MARKER
export PRE_FLOORPLAN_TCL  = $(SPARE_FLOW_DIR)/marker.tcl
export SPARE_MARKER_CELLS = registers.marker.*

# PLACEMENT
# After the BIST derivative's placement repair, the handshake registers move
# to their pins, repair buffers leave the register groups and the spare
# cells are placed.
export POST_RESIZE_TCL = $(SPARE_FLOW_DIR)/place_repair.tcl
export SPARE_PIN_REGISTERS = fs_arready:read_address_taken* fs_awready:write_address_taken* \
  fs_wready:write_beat_taken* fs_bvalid:response_taken* fs_rvalid:read_beat_taken*

# CLOCK TREE
export PRE_CTS_TCL = $(SPARE_FLOW_DIR)/route_clock_tree.tcl

# FAR CONTROLLER NETS
# Their slew is reported after detailed placement and global route.
export POST_DETAIL_PLACE_TCL = $(SPARE_FLOW_DIR)/place_report.tcl
export POST_GLOBAL_ROUTE_TCL = $(SPARE_FLOW_DIR)/route_report.tcl
export SPARE_FAR_DRIVERS = memory_test.*
export SPARE_FAR_LOADS   = g_*_repeater*
export SPARE_FAR_LENGTH  = 700

# SPARE CELLS
# A main cluster holds one cell of each gate kind that a late change
# needs, two inverters, muxes and ANDs for a register bit's load path, three
# buffer drives, a delay cell, a diode and a scan flop behind a clock gate
# of its own. Clusters are centred so that every control register lies
# within SPARE_PLAN_REACH um of one, which leaves 35 um of the 250 um reach
# for the 20 um buckets, the cluster's own size and legalization. The rest
# of the band gets a cluster within SPARE_BACKGROUND_REACH um. Hold groups
# of delay cells and buffers stand in each macro's input-register strip.
export SPARE_MIX = sg13g2_inv_1 2 sg13g2_nand2_1 1 sg13g2_nand2_2 1 sg13g2_nor2_1 1 sg13g2_nor2_2 1 \
  sg13g2_and2_1 2 sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 2 sg13g2_a21oi_1 1 \
  sg13g2_o21ai_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 1
export SPARE_HOLD_MIX = sg13g2_dlygate4sd3_1 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_antennanp 1
export SPARE_UNITS = port.* registers.* tracker.* extrapolator.* release_control.* map.* memory_test.* \
  damaged_count* final_count* count_tag* count_valid*
export SPARE_PLAN_REACH       = 215
export SPARE_BACKGROUND_REACH = 600
export SPARE_BUCKET           = 20
export SPARE_RUN_WIDTH        = 24
export SPARE_TIE_FANOUT       = 8
