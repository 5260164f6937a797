# The derivative keeps every setting of the base layout but those below. The
# base's file is included rather than copied, so that the two can't drift
# apart unseen, and it is locked with the released revisions.
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/config.mk

export LP_FLOW_DIR = $(PROJECT_DIR)/flow/lp

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/lp_synth/slice_conceal.v

# CORNERS
# Sign-off times every corner at the final limits, so the typical corner is
# repaired too.
export CORNERS        = slow typ fast
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib \
                        $(SRAM_DIR)/lib/$(MAP)_typ_1p20V_25C.lib

# BOUNDARY
# Pins and macros are those of the functional-ECO revision's final DEF. The
# pins are fixed at the floorplan, so the flow's own pin placement is left out.
export LP_BOUNDARY_DEF     ?= $(PROJECT_DIR)/build/feco/final/slice_conceal.def
export POST_FLOORPLAN_TCL   = $(LP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(LP_FLOW_DIR)/macro_place.tcl

# PLACEMENT
# The flow skips its first global placement once every pin is placed, so the
# scan hook places the cells itself before it stitches the chains.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LP_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL               = $(LP_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(LP_FLOW_DIR)/place_report.tcl

# Chain ends stand within this distance of their scan pins, in um. The base's
# lay up to 73 um from theirs in route-11, where the pins followed the chains.
export LP_SCAN_END_DISTANCE = 100

# REPAIR
# Hold slack is timed with the 60 ps of uncertainty, and sign-off needs 20 ps
# of it. The margin adds the 0.10 ns that route-9 lost on a bank input between
# the global-route estimate and sign-off. At 0.18 ns, lp-route4 lost 0.064 ns
# and signed off at +0.116 ns, and 0.12 ns repairs with 1,240 hold buffers
# against 3,274 on the same tree.
export HOLD_SLACK_MARGIN = 0.12

# The post-route sizing must hold every slew 10% under 1.0 ns on the
# sign-off's extraction, which read up to 1.3% over the flow's estimate in the
# ECO trial. Repair aims 15% under, so that the routed layout starts inside
# that bound (lp-route3, repaired at the limit itself, had 0.916 ns).
export SLEW_MARGIN = 15

# CLOCK TREE, ROUTING AND FINISH
include $(LP_FLOW_DIR)/route.mk
