# POST-ROUTE DOWNSIZING
# Cells off the critical paths are sized down on a routed database, on the
# sign-off's parasitics of that database, and the touched nets are routed
# again. The result is extracted as the sign-off extracts, in OpenROAD from
# its DEF, since the layout tool's own extraction read hold 10 to 20 ps
# worse, and it must keep every limit with its margin on that extraction.
# Give SIZE_IN, SIZE_SPEF_DIR (a folder with the sign-off's extraction of
# SIZE_IN for each corner), SIZE_ACTIVITY (a sign-off activity file, or
# empty to leave out the power estimate) and SIZE_OUT. The defaults take the
# functional-ECO revision's database and its whole sign-off run. The stamp
# holds the content of every input, so a new database or new parasitics make
# the stage run again.
SIZE_IN       ?= $(FECO_RESULTS)/6_final.odb
SIZE_SPEF_DIR ?= $(BUILD)/signoff/feco/parasitics
SIZE_ACTIVITY ?= $(BUILD)/signoff/feco/activity/activity.tcl
SIZE_DIR      ?= $(BUILD)/lp_size
SIZE_OUT      ?= $(SIZE_DIR)/result/sized.odb
SIZE_THREADS  ?= 3
# 0 leaves the clock tree's buffers and inverters as they are
SIZE_CLOCK_TREE ?= 1

# The router's settings of the base layout, which the derivative keeps unless
# its flow names its own.
SIZE_ROUTE_SETUP ?= $(abspath flow/fastroute.tcl flow/global_route_layers.tcl)
SIZE_FILL_CELLS  ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

SIZE_SPEFS   = $(foreach corner,$(VIEW_CORNERS),$(SIZE_SPEF_DIR)/$(corner).spef)
SIZE_SCRIPTS = $(wildcard flow/lp/size*.tcl)
SIZE_INPUTS  = $(SIZE_IN) $(SIZE_SPEFS) $(SIZE_ACTIVITY) $(SDC_FILES) $(SIZE_SCRIPTS) $(SIZE_ROUTE_SETUP) \
  lp/size.mk tools/tools.mk $(PLACED_LEFS)
SIZE_STAMP   = $(STAMP_DIR)/$(notdir $(SIZE_DIR)).sha256

$(SIZE_STAMP): FORCE
	@for file in $(SIZE_IN) $(SIZE_SPEFS) $(SIZE_ACTIVITY); do \
	  [ -f $$file ] || { echo "the downsizing stage needs $$file"; exit 1; }; done
	@$(call update_stamp,$(SIZE_INPUTS),$(SIZE_IN) $(SIZE_OUT) $(SIZE_THREADS) $(SIZE_FILL_CELLS) $(SIZE_FAULT) $(SIZE_CLOCK_TREE))

# Power is estimated as the sign-off does, in OpenROAD from a DEF of each
# layout. $(1) the DEF, $(2) its typical parasitics, $(3) the report
size_power = TYP_LIB_FILES="$(call view_libs,typ_1p20V_25C)" POWER_LEFS="$(PLACED_LEFS)" POWER_DEF=$(abspath $(1)) \
  POWER_SPEF="$(abspath $(2))" POWER_ACTIVITY=$(abspath $(SIZE_ACTIVITY)) POWER_REPORT=$(abspath $(3)) \
  openroad -no_init -threads $(SIZE_THREADS) -exit flow/lp/size_power.tcl > $(basename $(3)).log 2>&1 \
  || { tail -20 $(basename $(3)).log; exit 1; }

size-stage: $(SIZE_OUT)

$(SIZE_OUT): $(SIZE_STAMP)
	rm -rf $(SIZE_DIR)
	mkdir -p $(SIZE_DIR) $(dir $(SIZE_OUT))
	rm -f $@
	REVISION=eco SIZE_FAULT="$(SIZE_FAULT)" SIZE_CLOCK_TREE=$(SIZE_CLOCK_TREE) SIZE_IN=$(abspath $(SIZE_IN)) SIZE_OUT=$(abspath $@) SIZE_DIR=$(abspath $(SIZE_DIR)) \
	  SIZE_SDC=$(abspath $(FLOW_SDC)) SIZE_ROUTE_SETUP="$(SIZE_ROUTE_SETUP)" FILL_CELLS="$(SIZE_FILL_CELLS)" \
	  SIZE_SPEF="$(foreach corner,slow typ fast,$(corner) $(abspath $(SIZE_SPEF_DIR)/$(filter $(corner)_%,$(VIEW_CORNERS)).spef))" \
	  SLOW_LIB_FILES="$(call view_libs,slow_1p08V_125C)" TYP_LIB_FILES="$(call view_libs,typ_1p20V_25C)" \
	  FAST_LIB_FILES="$(call view_libs,fast_1p32V_m40C)" \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(LAYOUT_EXE) -threads $(SIZE_THREADS) -exit flow/lp/size.tcl > $(SIZE_DIR)/size.log 2>&1 \
	  || { tail -20 $(SIZE_DIR)/size.log; exit 1; }
	EXTRACT_LEFS="$(PLACED_LEFS)" EXTRACT_DEF=$(abspath $(SIZE_DIR))/sized.def EXTRACT_STEM=$(abspath $(SIZE_DIR))/sized \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_init -threads $(SIZE_THREADS) -exit flow/lp/size_extract.tcl \
	  > $(SIZE_DIR)/extract.log 2>&1 || { tail -20 $(SIZE_DIR)/extract.log; exit 1; }
	REVISION=eco SIZE_OUT=$(abspath $@) SIZE_DIR=$(abspath $(SIZE_DIR)) SIZE_SDC=$(abspath $(FLOW_SDC)) \
	  SLOW_LIB_FILES="$(call view_libs,slow_1p08V_125C)" TYP_LIB_FILES="$(call view_libs,typ_1p20V_25C)" \
	  FAST_LIB_FILES="$(call view_libs,fast_1p32V_m40C)" \
	  $(LAYOUT_EXE) -threads $(SIZE_THREADS) -exit flow/lp/size_verify.tcl > $(SIZE_DIR)/verify.log 2>&1 \
	  || { tail -20 $(SIZE_DIR)/size.txt; mv $@ $(SIZE_DIR)/failed.odb; exit 1; }
	$(if $(SIZE_ACTIVITY),$(call size_power,$(SIZE_DIR)/input.def,$(SIZE_SPEF_DIR)/typ_1p20V_25C.spef,$(SIZE_DIR)/power_before.txt))
	$(if $(SIZE_ACTIVITY),$(call size_power,$(SIZE_DIR)/sized.def,$(SIZE_DIR)/sized_typ.spef,$(SIZE_DIR)/power_after.txt))
	@cat $(SIZE_DIR)/size.txt
	$(if $(SIZE_ACTIVITY),@grep -h -A12 "^layout" $(SIZE_DIR)/power_before.txt $(SIZE_DIR)/power_after.txt,@echo "no activity given, so no power estimate")

# The -test target runs the stage on the functional-ECO revision with the
# first gate of the fs_rvalid fanout and the west clock trunk buffer swapped
# to drive 1 against every check, and passes only where the stage fails on
# both.
SIZE_TEST_DIR := $(BUILD)/lp_size_test
SIZE_TEST_FAULT = _074609_ sg13g2_nand2_1 clk_trunk_west_quarter sg13g2_buf_1

lp-size-test:
	! $(MAKE) --no-print-directory size-stage SIZE_DIR=$(SIZE_TEST_DIR) SIZE_FAULT="$(SIZE_TEST_FAULT)" > $(SIZE_TEST_DIR).log 2>&1
	grep "^FAIL: .*kept cell _074609_ changed" $(SIZE_TEST_DIR)/size.txt
	grep "^FAIL: .* slew clk_trunk_west_quarter/X " $(SIZE_TEST_DIR)/size.txt
	@echo "lp-size-test: the changed fs_rvalid gate and the weak trunk buffer were both refused"

.PHONY: size-stage lp-size-test
