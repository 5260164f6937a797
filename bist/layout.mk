# MEMORY BIST DERIVATIVE
# The low-power derivative with a memory self-test, synthesized from its own
# design file and laid out anew in a flow variant of its own (flow/bist),
# with the low-power derivative's pins and macro places and at the final
# limits. Each stage keeps its database and is stamped on content, so a
# change restarts the layout at the stage that it touches. Until
# bist/design.json exists, give BIST_DESIGN=lp/design.json to lay out the
# low-power RTL.
BIST_DESIGN     ?= bist/design.json
BIST_THREADS    ?= 8
BIST_SYNTH_DIR  := $(BUILD)/bist_synth
BIST_LAYOUT_DIR := $(BUILD)/bist_layout
BIST_RESULTS    := $(abspath $(BIST_LAYOUT_DIR))/results/ihp-sg13g2/$(TOP)/bist
BIST_REPORTS    := $(abspath $(BIST_LAYOUT_DIR))/reports/ihp-sg13g2/$(TOP)/bist
BIST_LOGS       := $(abspath $(BIST_LAYOUT_DIR))/logs/ihp-sg13g2/$(TOP)/bist
BIST_WORK       := $(foreach kind,results logs reports objects,$(abspath $(BIST_LAYOUT_DIR))/$(kind)/ihp-sg13g2/$(TOP)/bist)

# The pins and macro places come from the low-power derivative's final DEF,
# which make lp builds. Another build's DEF can be given instead, such as
# BIST_BOUNDARY=/work/main/build/lp/final/slice_conceal.def, and must then
# exist already.
BIST_BOUNDARY   ?= $(LP_FINAL)/$(TOP).def

BIST_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BIST_DESIGN)"))["files"]))')

# SYNTHESIS
# The base's synthesis in a make of its own, at the final limits.
bist-synth:
	@test -f $(BIST_DESIGN) || { echo "$(BIST_DESIGN) does not exist, give BIST_DESIGN=lp/design.json for the low-power RTL"; exit 1; }
	REVISION=eco $(MAKE) --no-print-directory synth SYNTH_DIR=$(BIST_SYNTH_DIR) STAMP_DIR=$(BIST_SYNTH_DIR)_stamps \
	  RTL_FILES="$(BIST_DESIGN_FILES)"

ifeq ($(BIST_BOUNDARY),$(LP_FINAL)/$(TOP).def)
$(BIST_BOUNDARY): $(LP_GDS)
else
$(BIST_BOUNDARY):
	@echo "the memory BIST derivative takes its pins and macros from $@, which does not exist"; exit 1
endif

# STAGE INPUTS
BIST_ROUTE_FILES = $(LP_ROUTE_FILES) flow/bist/global_route_report.tcl
BIST_ECO_FILES   = $(wildcard flow/bist/eco*.tcl) flow/lp/size_checks.tcl flow/lp/size_extract.tcl
BIST_CONFIGS     = flow/config.mk flow/lp/config.mk flow/bist/config.mk flow/lp/route.mk flow/route.mk
BIST_PLACE_INPUTS = $(BIST_SYNTH_DIR)/$(TOP).v $(BIST_BOUNDARY) $(SDC_FILES) $(BIST_CONFIGS) tools/tools.mk \
  $(filter-out $(BIST_ROUTE_FILES) $(BIST_ECO_FILES) $(LP_SIZE_FILES),$(wildcard flow/*.tcl flow/lp/*.tcl flow/bist/*.tcl)) \
  scripts/eco_forecast.tcl
BIST_PLACED_DEF  := $(BIST_LAYOUT_DIR)/placed.def
BIST_GRT_DEF     := $(BIST_LAYOUT_DIR)/global_routed.def
BIST_ROUTED_DEF  := $(BIST_LAYOUT_DIR)/routed.def
BIST_ROUTE_INPUTS = $(BIST_PLACED_DEF) $(BIST_ROUTE_FILES) $(BIST_CONFIGS) $(SDC_FILES) tools/tools.mk

$(STAMP_DIR)/bist_place.sha256: bist-synth $(BIST_BOUNDARY) FORCE
	@$(call update_stamp,$(BIST_PLACE_INPUTS),$(FLOW_SDC) $(BIST_THREADS))

$(STAMP_DIR)/bist_route.sha256: $(BIST_PLACED_DEF) FORCE
	@$(call update_stamp,$(BIST_ROUTE_INPUTS),$(BIST_THREADS))

BIST_FLOW_MAKE = REVISION=eco $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bist/config.mk) WORK_HOME=$(abspath $(BIST_LAYOUT_DIR)) FLOW_VARIANT=bist \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(BIST_THREADS) LP_BOUNDARY_DEF=$(abspath $(BIST_BOUNDARY)) \
  SYNTH_NETLIST_FILES=$(abspath $(BIST_SYNTH_DIR)/$(TOP).v) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(BIST_RESULTS)/1_2_yosys.v -o $(BIST_RESULTS)/1_2_yosys.sdc

# PLACEMENT
# The pins are fixed at the floorplan, so the flow's pin placement step is
# replaced by a copy of the first placement, as in the low-power derivative.
bist-place: $(BIST_PLACED_DEF)

$(BIST_PLACED_DEF): $(STAMP_DIR)/bist_place.sha256
	rm -rf $(BIST_WORK) $@
	mkdir -p $(BIST_RESULTS)
	cp $(SDC_FILES) $(BIST_RESULTS)/
	cp $(BIST_SYNTH_DIR)/$(TOP).v $(BIST_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(BIST_RESULTS)/1_2_yosys.sdc
	$(BIST_FLOW_MAKE) floorplan 3_1_place_gp_skip_io
	cp $(BIST_RESULTS)/3_1_place_gp_skip_io.odb $(BIST_RESULTS)/3_2_place_iop.odb
	$(BIST_FLOW_MAKE) place 2_floorplan.odb.def
	cp $(BIST_RESULTS)/3_5_place_dp.def $@
	@cat $(BIST_REPORTS)/3_place_summary.txt $(BIST_REPORTS)/3_place_scan_ends.txt $(BIST_REPORTS)/3_place_bist_paths.txt

# CLOCK TREE AND GLOBAL ROUTE
# Judge the layout here before detailed routing: overflow, setup at the slow
# corner, hold at the fast one and the self-test's paths.
bist-grt: $(BIST_GRT_DEF)

$(BIST_GRT_DEF): $(STAMP_DIR)/bist_route.sha256
	rm -f $@
	$(BIST_FLOW_MAKE) do-4_1_cts do-4_cts do-5_1_grt
	$(BIST_FLOW_MAKE) 5_1_grt.odb.def
	cp $(BIST_RESULTS)/5_1_grt.odb.def $@
	@cat $(BIST_REPORTS)/4_clock_plan.txt $(BIST_REPORTS)/4_cts_summary.txt $(BIST_REPORTS)/5_global_route_summary.txt \
	  $(BIST_REPORTS)/5_global_route_bist_paths.txt
	@grep -h "overflow" $(BIST_LOGS)/5_1_grt.log | tail -3

# DETAILED ROUTE
bist-route: $(BIST_ROUTED_DEF)

$(BIST_ROUTED_DEF): $(BIST_GRT_DEF)
	rm -f $@
	$(BIST_FLOW_MAKE) do-5_2_route
	$(BIST_FLOW_MAKE) 5_2_route.odb.def
	cp $(BIST_RESULTS)/5_2_route.odb.def $@

# FILL
# The routed layout is filled and reported as the flow finishes any layout,
# and kept in BIST_FILLED with the sign-off's extraction of it, made from the
# DEF as the sign-off makes it.
BIST_FILLED    := $(BIST_DIR)/filled
BIST_FILLED_DB := $(BIST_FILLED)/6_final.odb
BIST_FILLED_SPEF := $(BIST_FILLED)/parasitics/filled

$(BIST_FILLED_DB): $(BIST_ROUTED_DEF)
	rm -rf $(BIST_FILLED)
	$(BIST_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	mkdir -p $(BIST_FILLED)/parasitics
	cp $(BIST_RESULTS)/6_final.def $(BIST_RESULTS)/6_1_fill.sdc $(BIST_REPORTS)/6_final_summary.txt $(BIST_FILLED)/
	EXTRACT_LEFS="$(PLACED_LEFS)" EXTRACT_DEF=$(abspath $(BIST_FILLED))/6_final.def EXTRACT_STEM=$(abspath $(BIST_FILLED_SPEF)) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_init -threads $(BIST_THREADS) -exit flow/lp/size_extract.tcl \
	  > $(BIST_FILLED)/extract.log 2>&1 || { tail -20 $(BIST_FILLED)/extract.log; exit 1; }
	cp $(BIST_RESULTS)/6_final.odb $@

# ECO STAGE
# The low-power derivative's downsizing stage (lp/size.mk) is left out. On
# lp-route5 it swapped 1,394 cells and saved 0.009 mW of 20.42 (0.05%) in
# sign-off, while setup at slow fell from +0.644 to +0.410 ns and hold at
# fast from +0.116 to +0.107 ns against lp-route4, the same layout unsized.
# It also routes the touched nets a second time and extracts twice. In its
# place the filled layout goes through a scripted ECO on the sign-off's
# extraction, which repairs only the setup, hold, slew, capacitance and
# fanout misses that are left and routes again only the nets that it
# touched. Where nothing is missed, it changes nothing. Its result is
# extracted again and must keep every limit.
BIST_ECO_DIR := $(BIST_DIR)/eco
BIST_ECO_DB  := $(BIST_ECO_DIR)/result/eco.odb

# $(1) the stage's folder, $(2) settings of a fault for its test
define bist_eco_stage
	rm -rf $(1)
	mkdir -p $(1)/result
	$(2) REVISION=eco BIST_ECO_DIR=$(abspath $(1)) BIST_ECO_OUT=$(abspath $(1))/result/eco.odb \
	  BIST_ECO_IN=$(abspath $(BIST_FILLED_DB)) BIST_ECO_SPEF=$(abspath $(BIST_FILLED_SPEF)) BIST_ECO_HOLD_REPAIR="$(ECO_HOLD_REPAIR)" \
	  $(BIST_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/bist/eco.tcl) RUN_LOG_NAME_STEM=5_4_$(notdir $(1)) > $(1)/eco.log 2>&1 \
	  || { tail -20 $(1)/eco.log; rm -f $(1)/result/eco.odb; exit 1; }
	EXTRACT_LEFS="$(PLACED_LEFS)" EXTRACT_DEF=$(abspath $(1))/eco.def EXTRACT_STEM=$(abspath $(1))/eco \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_init -threads $(BIST_THREADS) -exit flow/lp/size_extract.tcl \
	  > $(1)/extract.log 2>&1 || { tail -20 $(1)/extract.log; rm -f $(1)/result/eco.odb; exit 1; }
	REVISION=eco BIST_ECO_DIR=$(abspath $(1)) BIST_ECO_OUT=$(abspath $(1))/result/eco.odb BIST_ECO_SPEF=$(abspath $(1))/eco \
	  $(BIST_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/bist/eco_verify.tcl) RUN_LOG_NAME_STEM=5_5_$(notdir $(1))_verify \
	  > $(1)/verify.log 2>&1 || { tail -20 $(1)/eco.txt; mv $(1)/result/eco.odb $(1)/failed.odb; exit 1; }
	@cat $(1)/eco.txt
endef

$(STAMP_DIR)/bist_eco.sha256: $(BIST_FILLED_DB) FORCE
	@$(call update_stamp,$(BIST_FILLED_DB) $(addprefix $(BIST_FILLED_SPEF)_,$(addsuffix .spef,slow typ fast)) $(SDC_FILES) \
	  $(BIST_ECO_FILES) $(BIST_CONFIGS) flow/fastroute.tcl flow/global_route_layers.tcl tools/tools.mk tools/eco.mk $(PLACED_LEFS),$(BIST_THREADS) $(ECO_HOLD_REPAIR))

bist-eco: $(BIST_ECO_DB)

$(BIST_ECO_DB): $(STAMP_DIR)/bist_eco.sha256
	$(call bist_eco_stage,$(BIST_ECO_DIR))

# The -test target runs the stage into folders of its own, once with the
# buffers of the three longest signal nets swapped to sg13g2_buf_1 in its
# input, which it must repair, and once with them swapped in its result,
# which its final check must refuse on the new extraction.
BIST_ECO_TEST := $(BIST_DIR)/eco_test

bist-eco-stage:
	$(call bist_eco_stage,$(BIST_ECO_STAGE_DIR),$(BIST_ECO_FAULT))

bist-eco-test: $(BIST_ECO_DB)
	mkdir -p $(BIST_ECO_TEST)
	$(MAKE) --no-print-directory bist-eco-stage BIST_ECO_STAGE_DIR=$(BIST_ECO_TEST)/repaired \
	  BIST_ECO_FAULT="BIST_ECO_WEAKEN_INPUT=3" > $(BIST_ECO_TEST)/repaired.log 2>&1 || { tail -20 $(BIST_ECO_TEST)/repaired.log; exit 1; }
	grep "^misses to repair: " $(BIST_ECO_TEST)/repaired/eco.txt
	grep -x "PASS: every limit kept" $(BIST_ECO_TEST)/repaired/eco.txt
	! $(MAKE) --no-print-directory bist-eco-stage BIST_ECO_STAGE_DIR=$(BIST_ECO_TEST)/refused \
	  BIST_ECO_FAULT="BIST_ECO_WEAKEN_RESULT=3" > $(BIST_ECO_TEST)/refused.log 2>&1
	grep "^FAIL: .*slew" $(BIST_ECO_TEST)/refused/eco.txt
	@echo "bist-eco-test: the weakened input was repaired and the weakened result refused"

# FINAL REPORT AND GDS
# The ECO stage's database takes the place of the flow's filled one, and the
# flow's final report and GDS steps write the final views from it. The fill
# stage writes the flow's 6_final files too, so the final database,
# parasitics, SDC and ECO forecast are kept in BIST_FINAL, and the views read
# them there.
BIST_FINAL_RESULTS := $(abspath $(BIST_FINAL))

$(STAMP_DIR)/bist_final.sha256: $(BIST_ECO_DB) FORCE
	@$(call update_stamp,$(BIST_ECO_DB) $(BIST_FILLED)/6_1_fill.sdc flow/lp/final_report.tcl flow/final_report.tcl,$(BIST_THREADS))

bist: $(BIST_GDS)

$(BIST_GDS): $(STAMP_DIR)/bist_final.sha256
	rm -rf $(BIST_FINAL)
	cp $(BIST_ECO_DB) $(BIST_RESULTS)/6_1_fill.odb
	cp $(BIST_FILLED)/6_1_fill.sdc $(BIST_RESULTS)/6_1_fill.sdc
	$(BIST_FLOW_MAKE) do-6_report do-gds
	mkdir -p $(BIST_FINAL)
	cp $(BIST_RESULTS)/6_final.odb $(BIST_RESULTS)/6_final.spef $(BIST_RESULTS)/6_final.sdc \
	  $(BIST_REPORTS)/6_final_eco_forecast.txt $(BIST_FINAL)/
	cp $(BIST_RESULTS)/6_final.def $(BIST_FINAL)/$(TOP).def
	cp $(BIST_RESULTS)/6_final.v $(BIST_FINAL)/$(TOP).v
	cp $(BIST_RESULTS)/6_final.gds $@
	@cat $(BIST_REPORTS)/6_final_summary.txt $(BIST_REPORTS)/6_final_eco_forecast.txt

.PHONY: bist bist-synth bist-place bist-grt bist-route bist-eco bist-eco-stage bist-eco-test

# VIEWS
BIST_RUN       ?= bist-route10

views-bist: $(BIST_VIEWS_DIR)/$(TOP).lef

$(BIST_VIEWS_DIR)/$(TOP).lef: $(BIST_GDS)
	$(call write_views,$(BIST_FINAL_RESULTS),$(BIST_FINAL),$(BIST_VIEWS_DIR),REVISION=eco,views-bist,$(BIST_RUN))

# SAME BOUNDARY
# The abstract against the low-power derivative's committed one, as
# lef-check-lp holds that to the functional ECO's: size, pins, their order,
# shapes and places must be equal. The -test target moves one pin of a copy
# by 1 um, which must fail.
BIST_LEF_REFERENCE := views/lp/$(TOP).lef
BIST_LEF_TEST      := $(BIST_DIR)/lef_check
bist_lef_boundary   = python3 scripts/lef_boundary.py --lef $(1) --reference $(BIST_LEF_REFERENCE)

lef-check-bist: $(BIST_VIEWS_DIR)/$(TOP).lef
	$(call bist_lef_boundary,$(BIST_VIEWS_DIR)/$(TOP).lef)

lef-check-bist-test: $(BIST_VIEWS_DIR)/$(TOP).lef
	mkdir -p $(BIST_LEF_TEST)
	awk -v CONVFMT=%.4f '$$0 == "  PIN $(ABSTRACT_PIN)" {pin = 1} pin && $$1 == "RECT" {$$3 += 1; $$5 += 1} \
	  $$0 == "  END $(ABSTRACT_PIN)" {pin = 0} 1' $(BIST_VIEWS_DIR)/$(TOP).lef > $(BIST_LEF_TEST)/moved_pin.lef
	$(call bist_lef_boundary,$(BIST_LEF_TEST)/moved_pin.lef) --expect-failure \
	  > $(BIST_LEF_TEST)/moved_pin.log || { cat $(BIST_LEF_TEST)/moved_pin.log; exit 1; }
	grep -F "FAIL: pin $(ABSTRACT_PIN) differs" $(BIST_LEF_TEST)/moved_pin.log
	@echo "lef-check-bist-test: the moved pin was found"

.PHONY: views-bist lef-check-bist lef-check-bist-test

# PICTURES
BIST_PICTURE_RUN = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
  openroad -no_init -exit scripts/layout_pictures.tcl > $(BIST_DIR)/pictures.log 2>&1

bist-pictures: $(BIST_GDS)
	PICTURE_GRID=0 PICTURE_DEF=$(BIST_RESULTS)/3_5_place_dp.def PICTURE_PNG=$(abspath $(BIST_DIR))/placement.png $(BIST_PICTURE_RUN)
	PICTURE_GRID=1 PICTURE_DEF=$(abspath $(BIST_FINAL))/$(TOP).def PICTURE_PNG=$(abspath $(BIST_DIR))/layout.png $(BIST_PICTURE_RUN)

.PHONY: bist-pictures
