TOP := slice_conceal

.DEFAULT_GOAL := place

# PATHS
BUILD        := build
SYNTH_DIR    := $(BUILD)/synth
LAYOUT_DIR   := $(BUILD)/layout
STAMP_DIR    := $(BUILD)/stamps
RESULTS      := $(abspath $(LAYOUT_DIR))/results/ihp-sg13g2/$(TOP)/base
REPORTS      := $(abspath $(LAYOUT_DIR))/reports/ihp-sg13g2/$(TOP)/base
PLACED_DEF   := $(LAYOUT_DIR)/placed.def
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# The equivalence check refuses paths through the build link.
EQUIV_DIR    := $(shell readlink -f $(BUILD))/equivalence

# THREADS
SYNTH_THREADS  ?= 4
LAYOUT_THREADS ?= 4

# DESIGN
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC  ?= constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

include tools/tools.mk

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and settings. It is rewritten
# only when that sum changes, so a stage reruns on content, not on dates.
update_stamp = mkdir -p $(@D) && cat $(1) > /dev/null && \
  sum=$$( { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-64 ) && \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

SYNTH_INPUTS  = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
LAYOUT_INPUTS = $(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(wildcard flow/*) scripts/eco_forecast.tcl tools/tools.mk
EQUIV_INPUTS  = $(RESULTS)/3_5_place_dp.v $(RTL_COPY) $(EQUIV_TEMPLATE) tools/tools.mk

$(STAMP_DIR)/synth.sha256: FORCE
	@$(call update_stamp,$(SYNTH_INPUTS),$(RTL_FILES) $(FLOW_SDC) $(MACROS))

$(STAMP_DIR)/layout.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	@$(call update_stamp,$(LAYOUT_INPUTS),$(FLOW_SDC) $(LAYOUT_THREADS))

$(STAMP_DIR)/equiv.sha256: $(PLACED_DEF) FORCE
	@$(call update_stamp,$(EQUIV_INPUTS),$(RTL_FILES))

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v

# Synthesis and the equivalence reference read one copy of the RTL, so that
# edits made meanwhile can't come between them.
RTL_COPY = $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	cp --parents $(RTL_FILES) $(SYNTH_DIR)/
	$(SYNTH_RUN)
	python3 scripts/unit_cells.py $@ > $(SYNTH_DIR)/cells.txt
	@cat $(SYNTH_DIR)/cells.txt

# PLACEMENT
# The flow starts from the synthesized netlist: -o keeps it from running its
# own synthesis on the copied files.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(TOP).v) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

STAGE_DEFS = 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized

place: $(PLACED_DEF)

$(PLACED_DEF): $(STAMP_DIR)/layout.sha256
	rm -rf $(addprefix $(LAYOUT_DIR)/,results logs reports objects) $@
	mkdir -p $(RESULTS)
	cp $(SDC_FILES) $(RESULTS)/
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) place
	$(FLOW_MAKE) $(addsuffix .odb.def,$(STAGE_DEFS))
	cp $(RESULTS)/3_5_place_dp.def $@
	@cat $(REPORTS)/3_place_summary.txt $(REPORTS)/3_place_eco_forecast.txt

# EQUIVALENCE
# The placed netlist, scan chains included, against the RTL with scan held off.
equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(STAMP_DIR)/equiv.sha256
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(EQUIV_REFERENCE)
	python3 scripts/drop_ports.py $(RESULTS)/3_5_place_dp.v $(EQUIV_DIR)/net/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	$(EQUIV_JOB)
	$(EQUIV_RUN)
	touch $@

# EARLY SIGN-OFF
signoff-early: $(PLACED_DEF)
	signoff run -j $(LAYOUT_THREADS) signoff/$(TOP).toml --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# LAYOUT CHECKS
check-layout: $(PLACED_DEF)
	python3 scripts/check_layout.py --def $(PLACED_DEF) --config flow/config.mk

check-layout-test:
	python3 scripts/check_layout.py --expect-failure --def tests/cases/layout_bad.def --config tests/cases/layout_bad.mk

# CI
ci-flow: synth place equivalence signoff-early check-layout check-layout-test
	@echo "ci-flow: 6 passed, 0 failed"

test: ci-flow

# PICTURES
PICTURE_RUN = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
  openroad -no_init -exit scripts/layout_pictures.tcl > $(LAYOUT_DIR)/pictures.log 2>&1

pictures: $(PLACED_DEF)
	PICTURE_GRID=1 PICTURE_DEF=$(RESULTS)/2_floorplan.odb.def PICTURE_PNG=$(abspath runs/floorplan.png) $(PICTURE_RUN)
	PICTURE_GRID=0 PICTURE_DEF=$(RESULTS)/3_5_place_dp.def PICTURE_PNG=$(abspath runs/placement.png) $(PICTURE_RUN)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMP_DIR) $(EQUIV_DIR) $(BUILD)/signoff_early

FORCE:

.PHONY: synth place equivalence signoff-early check-layout check-layout-test ci-flow test pictures clean FORCE
