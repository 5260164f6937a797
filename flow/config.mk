export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR     = $(PROJECT_DIR)/flow

export DESIGN_NAME = slice_conceal
export PLATFORM    = ihp-sg13g2

# SYNTHESIS
# The netlist comes from the project's own synthesis run, and the flow SDC
# leaves scan_en and test_mode free so that shift paths are timed too.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/slice_conceal.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/flow.sdc
# Hooks read the SDC under a name that the flow does not clear between stages.
export CONSTRAINTS_SDC      = $(SDC_FILE)
# Synthesis buffers are removed at the floorplan and built again by repair.
export REMOVE_ABC_BUFFERS   = 1

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK     = RM_IHPSG13_1P_512x64_c2_bm_bist
MAP      = RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef $(SRAM_DIR)/lef/$(MAP).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(BANK).gds $(SRAM_DIR)/gds/$(MAP).gds

# CORNERS
# The fast SRAM views exist only at -55 C, the nearest to the cells' -40 C.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(MAP)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(MAP)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# FLOORPLAN
# The core holds the macros (8 x 150,102 + 4 x 49,489 = 1,398,773 um2) and the
# cells as placed (1,011,269 um2 in the placement of the RTL with 8 lanes) at
# 52%: 2,410,042 / 0.52 = 4.63 mm2. As a 4:1 strip that is 4,306 x 1,076 um,
# taken as 8,970 sites of 0.48 um by 285 rows of 3.78 um. The die adds 9.6 x
# 7.56 um on each side, whole sites and rows, so that the tracks stay on the
# cell grid. The outline is derived again from the placed area at RTL freeze.
export DIE_AREA  = 0 0 4324.8 1092.42
export CORE_AREA = 9.6 7.56 4315.2 1084.86

export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/bank_regions.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/rows.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/check_supply.tcl

# Halo of the rows around every macro, in um
export MACRO_ROW_HALO       = 8
# Space between paired macros and the map macros' pin channel, in um. Every
# map macro net and the release pins leave the channel by its west mouth: at
# 100 um global route overflowed there (34 wires on 20 tracks a gcell), so it
# is 180 um.
export MACRO_PAIR_GAP       = 10
export MAP_CHANNEL          = 180
# Rows are cut around the macros instead of the macro placer's soft halos.
export MACRO_PLACE_HALO     = 0 0
# Depth of the strip that holds each macro's registers along its pin edge, in um
export BANK_REGISTER_STRIP  = 48
# Depth of the strips that hold the port registers along the core edge by their pins, in um
export PORT_REGISTER_STRIP  = 48

# SCAN
export SCAN_CHAINS_CLK      = 8
# First stage of the synchronizer wrappers, kept off the chain ends
export SCAN_SYNC_FIRST      = *.meta$$*

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_report.tcl
export IO_PLACER_H    = Metal3
export IO_PLACER_V    = Metal2
export PLACE_DENSITY  = 0.60

# REPAIR
# Hold into the SRAM inputs needs 0.14 ns of margin: route-9 lost 0.10 ns on a
# bank input between the flow's global-route estimate and sign-off, and the
# uncertainty is 0.04 ns. It applies from the clock tree on, because placement
# repairs setup only.
export HOLD_SLACK_MARGIN = 0.14

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# CLOCK TREE, ROUTING AND FINISH
# These stages have a file of their own, so that their settings can change
# without placing the design again.
include $(FLOW_DIR)/route.mk
