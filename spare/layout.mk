# SPARE-CELL REVISION
# The memory BIST derivative laid out anew with spare cells and a marker
# drawn from tie cells, in a flow variant of its own (flow/spare) that keeps
# the BIST derivative's pins and macro places. Each stage keeps its database
# and is stamped on content. Synthesis is in spare/synth.mk.
SPARE_THREADS    ?= 8
SPARE_LAYOUT_DIR := $(BUILD)/spare_layout
SPARE_RESULTS    := $(abspath $(SPARE_LAYOUT_DIR))/results/ihp-sg13g2/$(TOP)/spare
SPARE_REPORTS    := $(abspath $(SPARE_LAYOUT_DIR))/reports/ihp-sg13g2/$(TOP)/spare
SPARE_LOGS       := $(abspath $(SPARE_LAYOUT_DIR))/logs/ihp-sg13g2/$(TOP)/spare
SPARE_WORK       := $(foreach kind,results logs reports objects,$(abspath $(SPARE_LAYOUT_DIR))/$(kind)/ihp-sg13g2/$(TOP)/spare)

# The pins and macro places come from the BIST derivative's final DEF, which
# make bist builds. Another build's DEF can be given instead and must then
# exist already.
SPARE_BOUNDARY   ?= $(BIST_FINAL)/$(TOP).def

ifeq ($(SPARE_BOUNDARY),$(BIST_FINAL)/$(TOP).def)
$(SPARE_BOUNDARY): $(BIST_GDS)
else
$(SPARE_BOUNDARY):
	@echo "the spare-cell revision takes its pins and macros from $@, which does not exist"; exit 1
endif

# STAGE INPUTS
SPARE_ROUTE_FILES = $(LP_ROUTE_FILES) flow/bist/global_route_report.tcl $(wildcard flow/spare/route_*.tcl)
SPARE_ECO_FILES   = $(wildcard flow/bist/eco*.tcl) flow/lp/size_checks.tcl flow/lp/size_extract.tcl
SPARE_CONFIGS     = flow/config.mk flow/lp/config.mk flow/bist/config.mk flow/spare/config.mk flow/lp/route.mk flow/route.mk
SPARE_PLACE_INPUTS = $(SPARE_SYNTH_DIR)/$(TOP).v $(SPARE_BOUNDARY) $(SDC_FILES) $(SPARE_CONFIGS) tools/tools.mk \
  $(filter-out $(SPARE_ROUTE_FILES) $(SPARE_ECO_FILES) $(LP_SIZE_FILES),$(wildcard flow/*.tcl flow/lp/*.tcl flow/bist/*.tcl flow/spare/*.tcl)) \
  scripts/eco_forecast.tcl
SPARE_PLACED_DEF  := $(SPARE_LAYOUT_DIR)/placed.def
SPARE_GRT_DEF     := $(SPARE_LAYOUT_DIR)/global_routed.def
SPARE_ROUTED_DEF  := $(SPARE_LAYOUT_DIR)/routed.def
SPARE_ROUTE_INPUTS = $(SPARE_PLACED_DEF) $(SPARE_ROUTE_FILES) $(SPARE_CONFIGS) $(SDC_FILES) tools/tools.mk

$(STAMP_DIR)/spare_place.sha256: spare-synth $(SPARE_BOUNDARY) FORCE
	@$(call update_stamp,$(SPARE_PLACE_INPUTS),$(FLOW_SDC) $(SPARE_THREADS))

$(STAMP_DIR)/spare_route.sha256: $(SPARE_PLACED_DEF) FORCE
	@$(call update_stamp,$(SPARE_ROUTE_INPUTS),$(SPARE_THREADS))

SPARE_FLOW_MAKE = REVISION=eco $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/spare/config.mk) WORK_HOME=$(abspath $(SPARE_LAYOUT_DIR)) FLOW_VARIANT=spare \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(SPARE_THREADS) LP_BOUNDARY_DEF=$(abspath $(SPARE_BOUNDARY)) \
  SYNTH_NETLIST_FILES=$(abspath $(SPARE_SYNTH_DIR)/$(TOP).v) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(SPARE_RESULTS)/1_2_yosys.v -o $(SPARE_RESULTS)/1_2_yosys.sdc

# PLACEMENT
# The pins are fixed at the floorplan, so the flow's pin placement step is
# replaced by a copy of the first placement, as in the low-power derivative.
spare-place: $(SPARE_PLACED_DEF)

$(SPARE_PLACED_DEF): $(STAMP_DIR)/spare_place.sha256
	rm -rf $(SPARE_WORK) $@
	mkdir -p $(SPARE_RESULTS)
	cp $(SDC_FILES) $(SPARE_RESULTS)/
	cp $(SPARE_SYNTH_DIR)/$(TOP).v $(SPARE_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(SPARE_RESULTS)/1_2_yosys.sdc
	$(SPARE_FLOW_MAKE) floorplan 3_1_place_gp_skip_io
	cp $(SPARE_RESULTS)/3_1_place_gp_skip_io.odb $(SPARE_RESULTS)/3_2_place_iop.odb
	$(SPARE_FLOW_MAKE) place 2_floorplan.odb.def
	cp $(SPARE_RESULTS)/3_5_place_dp.def $@
	@cat $(SPARE_REPORTS)/3_place_summary.txt $(SPARE_REPORTS)/3_place_scan_ends.txt $(SPARE_REPORTS)/3_place_bist_paths.txt

# CLOCK TREE AND GLOBAL ROUTE
# Judge the layout here before detailed routing: overflow, setup at the slow
# corner, hold at the fast one and the self-test's paths.
spare-grt: $(SPARE_GRT_DEF)

$(SPARE_GRT_DEF): $(STAMP_DIR)/spare_route.sha256
	rm -f $@
	$(SPARE_FLOW_MAKE) do-4_1_cts do-4_cts do-5_1_grt
	$(SPARE_FLOW_MAKE) 5_1_grt.odb.def
	cp $(SPARE_RESULTS)/5_1_grt.odb.def $@
	@cat $(SPARE_REPORTS)/4_clock_plan.txt $(SPARE_REPORTS)/4_cts_summary.txt $(SPARE_REPORTS)/5_global_route_summary.txt \
	  $(SPARE_REPORTS)/5_global_route_bist_paths.txt
	@grep -h "overflow" $(SPARE_LOGS)/5_1_grt.log | tail -3

# DETAILED ROUTE
spare-route: $(SPARE_ROUTED_DEF)

$(SPARE_ROUTED_DEF): $(SPARE_GRT_DEF)
	rm -f $@
	$(SPARE_FLOW_MAKE) do-5_2_route
	$(SPARE_FLOW_MAKE) 5_2_route.odb.def
	cp $(SPARE_RESULTS)/5_2_route.odb.def $@

# FILL
# The routed layout is filled and reported as the flow finishes any layout,
# and kept in SPARE_FILLED with the sign-off's extraction of it, made from the
# DEF as the sign-off makes it.
SPARE_FILLED    := $(SPARE_DIR)/filled
SPARE_FILLED_DB := $(SPARE_FILLED)/6_final.odb
SPARE_FILLED_SPEF := $(SPARE_FILLED)/parasitics/filled

$(SPARE_FILLED_DB): $(SPARE_ROUTED_DEF)
	rm -rf $(SPARE_FILLED)
	$(SPARE_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	mkdir -p $(SPARE_FILLED)/parasitics
	cp $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_REPORTS)/6_final_summary.txt $(SPARE_FILLED)/
	EXTRACT_LEFS="$(PLACED_LEFS)" EXTRACT_DEF=$(abspath $(SPARE_FILLED))/6_final.def EXTRACT_STEM=$(abspath $(SPARE_FILLED_SPEF)) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_init -threads $(SPARE_THREADS) -exit flow/lp/size_extract.tcl \
	  > $(SPARE_FILLED)/extract.log 2>&1 || { tail -20 $(SPARE_FILLED)/extract.log; exit 1; }
	cp $(SPARE_RESULTS)/6_final.odb $@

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
SPARE_ECO_DIR := $(SPARE_DIR)/eco
SPARE_ECO_DB  := $(SPARE_ECO_DIR)/result/eco.odb

# $(1) the stage's folder, $(2) settings of a fault for its test
define spare_eco_stage
	rm -rf $(1)
	mkdir -p $(1)/result
	$(2) REVISION=eco BIST_ECO_DIR=$(abspath $(1)) BIST_ECO_OUT=$(abspath $(1))/result/eco.odb \
	  BIST_ECO_IN=$(abspath $(SPARE_FILLED_DB)) BIST_ECO_SPEF=$(abspath $(SPARE_FILLED_SPEF)) BIST_ECO_HOLD_REPAIR="$(ECO_HOLD_REPAIR)" \
	  $(SPARE_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/bist/eco.tcl) RUN_LOG_NAME_STEM=5_4_$(notdir $(1)) > $(1)/eco.log 2>&1 \
	  || { tail -20 $(1)/eco.log; rm -f $(1)/result/eco.odb; exit 1; }
	EXTRACT_LEFS="$(PLACED_LEFS)" EXTRACT_DEF=$(abspath $(1))/eco.def EXTRACT_STEM=$(abspath $(1))/eco \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_init -threads $(SPARE_THREADS) -exit flow/lp/size_extract.tcl \
	  > $(1)/extract.log 2>&1 || { tail -20 $(1)/extract.log; rm -f $(1)/result/eco.odb; exit 1; }
	REVISION=eco BIST_ECO_DIR=$(abspath $(1)) BIST_ECO_OUT=$(abspath $(1))/result/eco.odb BIST_ECO_SPEF=$(abspath $(1))/eco \
	  $(SPARE_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/bist/eco_verify.tcl) RUN_LOG_NAME_STEM=5_5_$(notdir $(1))_verify \
	  > $(1)/verify.log 2>&1 || { tail -20 $(1)/eco.txt; mv $(1)/result/eco.odb $(1)/failed.odb; exit 1; }
	@cat $(1)/eco.txt
endef

$(STAMP_DIR)/spare_eco.sha256: $(SPARE_FILLED_DB) FORCE
	@$(call update_stamp,$(SPARE_FILLED_DB) $(addprefix $(SPARE_FILLED_SPEF)_,$(addsuffix .spef,slow typ fast)) $(SDC_FILES) \
	  $(SPARE_ECO_FILES) $(SPARE_CONFIGS) flow/fastroute.tcl flow/global_route_layers.tcl tools/tools.mk tools/eco.mk $(PLACED_LEFS),$(SPARE_THREADS) $(ECO_HOLD_REPAIR))

spare-eco: $(SPARE_ECO_DB)

$(SPARE_ECO_DB): $(STAMP_DIR)/spare_eco.sha256
	$(call spare_eco_stage,$(SPARE_ECO_DIR))

# The -test target runs the stage into folders of its own, once with the
# buffers of the three longest signal nets swapped to sg13g2_buf_1 in its
# input, which it must repair, and once with them swapped in its result,
# which its final check must refuse on the new extraction.
SPARE_ECO_TEST := $(SPARE_DIR)/eco_test

spare-eco-stage:
	$(call spare_eco_stage,$(SPARE_ECO_STAGE_DIR),$(SPARE_ECO_FAULT))

spare-eco-test: $(SPARE_ECO_DB)
	mkdir -p $(SPARE_ECO_TEST)
	$(MAKE) --no-print-directory spare-eco-stage SPARE_ECO_STAGE_DIR=$(SPARE_ECO_TEST)/repaired \
	  SPARE_ECO_FAULT="BIST_ECO_WEAKEN_INPUT=3" > $(SPARE_ECO_TEST)/repaired.log 2>&1 || { tail -20 $(SPARE_ECO_TEST)/repaired.log; exit 1; }
	grep "^misses to repair: " $(SPARE_ECO_TEST)/repaired/eco.txt
	grep -x "PASS: every limit kept" $(SPARE_ECO_TEST)/repaired/eco.txt
	! $(MAKE) --no-print-directory spare-eco-stage SPARE_ECO_STAGE_DIR=$(SPARE_ECO_TEST)/refused \
	  SPARE_ECO_FAULT="BIST_ECO_WEAKEN_RESULT=3" > $(SPARE_ECO_TEST)/refused.log 2>&1
	grep "^FAIL: .*slew" $(SPARE_ECO_TEST)/refused/eco.txt
	@echo "spare-eco-test: the weakened input was repaired and the weakened result refused"

# FINAL REPORT AND GDS
# The ECO stage's database takes the place of the flow's filled one, and the
# flow's final report and GDS steps write the final views from it. The fill
# stage writes the flow's 6_final files too, so the final database,
# parasitics, SDC and ECO forecast are kept in SPARE_FINAL, and the views read
# them there.
SPARE_FINAL_RESULTS := $(abspath $(SPARE_FINAL))

$(STAMP_DIR)/spare_final.sha256: $(SPARE_ECO_DB) FORCE
	@$(call update_stamp,$(SPARE_ECO_DB) $(SPARE_FILLED)/6_1_fill.sdc flow/lp/final_report.tcl flow/final_report.tcl,$(SPARE_THREADS))

spare: $(SPARE_GDS)

$(SPARE_GDS): $(STAMP_DIR)/spare_final.sha256
	rm -rf $(SPARE_FINAL)
	cp $(SPARE_ECO_DB) $(SPARE_RESULTS)/6_1_fill.odb
	cp $(SPARE_FILLED)/6_1_fill.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	$(SPARE_FLOW_MAKE) do-6_report do-gds
	mkdir -p $(SPARE_FINAL)
	cp $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.spef $(SPARE_RESULTS)/6_final.sdc \
	  $(SPARE_REPORTS)/6_final_eco_forecast.txt $(SPARE_FINAL)/
	cp $(SPARE_RESULTS)/6_final.def $(SPARE_FINAL)/$(TOP).def
	cp $(SPARE_RESULTS)/6_final.v $(SPARE_FINAL)/$(TOP).v
	cp $(SPARE_RESULTS)/6_final.gds $@
	@cat $(SPARE_REPORTS)/6_final_summary.txt $(SPARE_REPORTS)/6_final_eco_forecast.txt

.PHONY: spare spare-synth spare-place spare-grt spare-route spare-eco spare-eco-stage spare-eco-test

# VIEWS
SPARE_RUN       ?= spare-route4

views-spare: $(SPARE_VIEWS_DIR)/$(TOP).lef

$(SPARE_VIEWS_DIR)/$(TOP).lef: $(SPARE_GDS)
	$(call write_views,$(SPARE_FINAL_RESULTS),$(SPARE_FINAL),$(SPARE_VIEWS_DIR),REVISION=eco,views-spare,$(SPARE_RUN))

# SAME BOUNDARY
# The abstract against the low-power derivative's committed one, as
# lef-check-lp holds that to the functional ECO's: size, pins, their order,
# shapes and places must be equal. The -test target moves one pin of a copy
# by 1 um, which must fail.
SPARE_LEF_REFERENCE := views/bist/$(TOP).lef
SPARE_LEF_TEST      := $(SPARE_DIR)/lef_check
spare_lef_boundary   = python3 scripts/lef_boundary.py --lef $(1) --reference $(SPARE_LEF_REFERENCE)

lef-check-spare: $(SPARE_VIEWS_DIR)/$(TOP).lef
	$(call spare_lef_boundary,$(SPARE_VIEWS_DIR)/$(TOP).lef)

lef-check-spare-test: $(SPARE_VIEWS_DIR)/$(TOP).lef
	mkdir -p $(SPARE_LEF_TEST)
	awk -v CONVFMT=%.4f '$$0 == "  PIN $(ABSTRACT_PIN)" {pin = 1} pin && $$1 == "RECT" {$$3 += 1; $$5 += 1} \
	  $$0 == "  END $(ABSTRACT_PIN)" {pin = 0} 1' $(SPARE_VIEWS_DIR)/$(TOP).lef > $(SPARE_LEF_TEST)/moved_pin.lef
	$(call spare_lef_boundary,$(SPARE_LEF_TEST)/moved_pin.lef) --expect-failure \
	  > $(SPARE_LEF_TEST)/moved_pin.log || { cat $(SPARE_LEF_TEST)/moved_pin.log; exit 1; }
	grep -F "FAIL: pin $(ABSTRACT_PIN) differs" $(SPARE_LEF_TEST)/moved_pin.log
	@echo "lef-check-spare-test: the moved pin was found"

.PHONY: views-spare lef-check-spare lef-check-spare-test

# PICTURES
SPARE_PICTURE_RUN = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
  openroad -no_init -exit scripts/layout_pictures.tcl > $(SPARE_DIR)/pictures.log 2>&1

spare-pictures: $(SPARE_GDS)
	PICTURE_GRID=0 PICTURE_DEF=$(SPARE_RESULTS)/3_5_place_dp.def PICTURE_PNG=$(abspath $(SPARE_DIR))/placement.png $(SPARE_PICTURE_RUN)
	PICTURE_GRID=1 PICTURE_DEF=$(abspath $(SPARE_FINAL))/$(TOP).def PICTURE_PNG=$(abspath $(SPARE_DIR))/layout.png $(SPARE_PICTURE_RUN)

.PHONY: spare-pictures
