# The memory BIST derivative keeps every setting of the low-power derivative
# but those below. The low-power file is included rather than copied, as that
# one includes the base's, and it is locked with the released revisions.
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BIST_FLOW_DIR = $(PROJECT_DIR)/flow/bist

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/bist_synth/slice_conceal.v

# BOUNDARY
# Pins and macros are those of the low-power derivative's final DEF. The
# low-power hooks that fix and check them read it under their own name.
export LP_BOUNDARY_DEF ?= $(PROJECT_DIR)/build/lp/final/slice_conceal.def

include $(PROJECT_DIR)/flow/lp/config.mk

# CONTROLLER
# Its registers are kept in a box of this width and height, in um, at the
# middle of the core. Its named cells take about 12,000 um2. A box of 200 x
# 130 um left setup at -2.13 ns after placement, against -0.54 ns with this
# one (bist-route3 and bist-route2).
export POST_MACRO_PLACE_TCL = $(BIST_FLOW_DIR)/regions.tcl
export BIST_CONTROLLER      = memory_test.*
export BIST_CONTROLLER_BOX  = 240 160

# NEW PATHS
# The self-test's paths are reported at placement and after global route,
# setup at the slow corner and hold at the fast one.
export POST_DETAIL_PLACE_TCL = $(BIST_FLOW_DIR)/place_report.tcl
export POST_GLOBAL_ROUTE_TCL = $(BIST_FLOW_DIR)/global_route_report.tcl
# Each group is {name from to}: the controller, the repeater of each macro
# in the top, the collar beside each macro, the macros' self-test pins and
# the read-data registers that the collars compare.
export BIST_PATHS = \
  {controller_repeaters memory_test.* g_*_repeater*} \
  {repeaters_collars g_*_repeater* *u_collar.*} \
  {collars_address *u_collar.* */A_BIST_ADDR*} \
  {collars_data *u_collar.* */A_BIST_DIN*} \
  {collars_mask *u_collar.* */A_BIST_BM*} \
  {collars_enables *u_collar.* {*/A_BIST_MEN */A_BIST_WEN */A_BIST_REN}} \
  {read_data_fail {store.bank_data* store.unread_data* map.map_read_word*} *u_collar.fail*} \
  {fail_repeaters *u_collar.fail* g_*_repeater*} \
  {repeaters_controller g_*_repeater* memory_test.*}

# PORT REGISTERS AND CHAIN ENDS
# Placement repair first moves each port register that stands over
# BIST_PORT_REACH um from its pin to the pin's place in its strip, which
# leaves 100 um of the port-distance check's 250 um for legalization and
# repair, then runs the low-power derivative's repair, which moves each
# chain end to its fixed pin.
export POST_RESIZE_TCL       = $(BIST_FLOW_DIR)/place_repair.tcl
export BIST_PORT_REACH       = 150
export BIST_PORT_LEVELS      = 8
export BIST_PORT_BUS_ENABLE  = fs_rvalid fs_wready

# CLOCK GATES
# A clock gate over the tree's slew aim gets a buffer beside its clock pin
# after the tree is built, as in the low-power flow, and the ECO stage does
# the same for any clock pin that the sign-off's extraction still reads over
# the limit.
export CLOCK_PIN_BUFFER_PREFIX = bist_gate_clock
