# LOW-POWER DERIVATIVE
# The derivative is synthesized from its own design file and laid out anew in
# a flow variant of its own (flow/lp), inside the functional-ECO revision's
# outline and with its pins and macros, at the final limits. Each stage keeps
# its database and is stamped on content, so a change restarts the layout at
# the stage that it touches. Until lp/design.json exists, give
# LP_DESIGN=eco/design.json to lay out the functional-ECO RTL.
LP_DESIGN     ?= lp/design.json
LP_THREADS    ?= 5
LP_SYNTH_DIR  := $(BUILD)/lp_synth
LP_LAYOUT_DIR := $(BUILD)/lp_layout
# LP_DIR, LP_FINAL and LP_GDS are set in the Makefile, whose sign-off
# target names the GDS before this file is included.
LP_RESULTS    := $(abspath $(LP_LAYOUT_DIR))/results/ihp-sg13g2/$(TOP)/lp
LP_REPORTS    := $(abspath $(LP_LAYOUT_DIR))/reports/ihp-sg13g2/$(TOP)/lp
LP_LOGS       := $(abspath $(LP_LAYOUT_DIR))/logs/ihp-sg13g2/$(TOP)/lp
LP_WORK       := $(foreach kind,results logs reports objects,$(abspath $(LP_LAYOUT_DIR))/$(kind)/ihp-sg13g2/$(TOP)/lp)
LP_BOUNDARY   := $(FECO_FINAL)/$(TOP).def

LP_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')

# SYNTHESIS
# The base's synthesis in a make of its own, at the final limits.
lp-synth:
	@test -f $(LP_DESIGN) || { echo "$(LP_DESIGN) does not exist, give LP_DESIGN=eco/design.json for the functional-ECO RTL"; exit 1; }
	REVISION=eco $(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_SYNTH_DIR) STAMP_DIR=$(LP_SYNTH_DIR)_stamps \
	  RTL_FILES="$(LP_DESIGN_FILES)"

# The pins and macros come from the released functional-ECO revision, which
# no target here builds again.
$(LP_BOUNDARY):
	@echo "the derivative takes its pins and macros from $@, which make feco builds"; exit 1

# STAGE INPUTS
LP_ROUTE_FILES = flow/lp/route.mk flow/lp/clock_tree.tcl flow/lp/cts.tcl flow/lp/gate_clocks.tcl flow/lp/final_report.tcl flow/route.mk flow/cts.tcl \
  flow/fastroute.tcl flow/global_route_layers.tcl flow/global_route_report.tcl flow/final_report.tcl \
  flow/timing_summary.tcl scripts/stage_report.tcl scripts/eco_forecast.tcl
LP_SIZE_FILES  = $(wildcard flow/lp/size*.tcl)
LP_PLACE_INPUTS = $(LP_SYNTH_DIR)/$(TOP).v $(LP_BOUNDARY) $(SDC_FILES) flow/config.mk flow/lp/config.mk tools/tools.mk \
  $(filter-out $(LP_ROUTE_FILES) $(LP_SIZE_FILES),$(wildcard flow/*.tcl flow/lp/*.tcl)) scripts/eco_forecast.tcl
LP_PLACED_DEF  := $(LP_LAYOUT_DIR)/placed.def
LP_GRT_DEF     := $(LP_LAYOUT_DIR)/global_routed.def
LP_ROUTED_DEF  := $(LP_LAYOUT_DIR)/routed.def
LP_ROUTE_INPUTS = $(LP_PLACED_DEF) $(LP_ROUTE_FILES) flow/config.mk flow/lp/config.mk $(SDC_FILES) tools/tools.mk

$(STAMP_DIR)/lp_place.sha256: lp-synth FORCE
	@$(call update_stamp,$(LP_PLACE_INPUTS),$(FLOW_SDC) $(LP_THREADS))

$(STAMP_DIR)/lp_route.sha256: $(LP_PLACED_DEF) FORCE
	@$(call update_stamp,$(LP_ROUTE_INPUTS),$(LP_THREADS))

LP_FLOW_MAKE = REVISION=eco $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/lp/config.mk) WORK_HOME=$(abspath $(LP_LAYOUT_DIR)) FLOW_VARIANT=lp \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LP_THREADS) LP_BOUNDARY_DEF=$(abspath $(LP_BOUNDARY)) \
  SYNTH_NETLIST_FILES=$(abspath $(LP_SYNTH_DIR)/$(TOP).v) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(LP_RESULTS)/1_2_yosys.v -o $(LP_RESULTS)/1_2_yosys.sdc

# PLACEMENT
# The pins are fixed at the floorplan, so the flow's pin placement step is
# replaced by a copy of the first placement.
lp-place: $(LP_PLACED_DEF)

$(LP_PLACED_DEF): $(STAMP_DIR)/lp_place.sha256
	rm -rf $(LP_WORK) $@
	mkdir -p $(LP_RESULTS)
	cp $(SDC_FILES) $(LP_RESULTS)/
	cp $(LP_SYNTH_DIR)/$(TOP).v $(LP_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(LP_RESULTS)/1_2_yosys.sdc
	$(LP_FLOW_MAKE) floorplan 3_1_place_gp_skip_io
	cp $(LP_RESULTS)/3_1_place_gp_skip_io.odb $(LP_RESULTS)/3_2_place_iop.odb
	$(LP_FLOW_MAKE) place 2_floorplan.odb.def
	cp $(LP_RESULTS)/3_5_place_dp.def $@
	@cat $(LP_REPORTS)/3_place_summary.txt $(LP_REPORTS)/3_place_scan_ends.txt

# CLOCK TREE AND GLOBAL ROUTE
# Judge the layout here before detailed routing: overflow, setup at the slow
# corner and hold at the fast one.
lp-grt: $(LP_GRT_DEF)

$(LP_GRT_DEF): $(STAMP_DIR)/lp_route.sha256
	rm -f $@
	$(LP_FLOW_MAKE) do-4_1_cts do-4_cts do-5_1_grt
	$(LP_FLOW_MAKE) 5_1_grt.odb.def
	cp $(LP_RESULTS)/5_1_grt.odb.def $@
	@cat $(LP_REPORTS)/4_clock_plan.txt $(LP_REPORTS)/4_cts_summary.txt $(LP_REPORTS)/5_global_route_summary.txt
	@grep -h "overflow" $(LP_LOGS)/5_1_grt.log | tail -3

# DETAILED ROUTE
lp-route: $(LP_ROUTED_DEF)

$(LP_ROUTED_DEF): $(LP_GRT_DEF)
	rm -f $@
	$(LP_FLOW_MAKE) do-5_2_route
	$(LP_FLOW_MAKE) 5_2_route.odb.def
	cp $(LP_RESULTS)/5_2_route.odb.def $@

# FILL AND FINAL REPORT BEFORE SIZING
# The routed layout is filled and extracted as the flow finishes any layout,
# and kept in LP_UNSIZED as the downsizing stage's input.
LP_UNSIZED     := $(LP_DIR)/unsized
LP_UNSIZED_DB  := $(LP_UNSIZED)/6_final.odb

$(LP_UNSIZED_DB): $(LP_ROUTED_DEF)
	rm -rf $(LP_UNSIZED)
	$(LP_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	mkdir -p $(LP_UNSIZED)/parasitics
	cp $(LP_RESULTS)/6_final.odb $(LP_RESULTS)/6_final.def $(LP_RESULTS)/6_1_fill.sdc $(LP_UNSIZED)/
	cp $(LP_REPORTS)/6_final_summary.txt $(LP_UNSIZED)/

# The stage judges timing on the sign-off's extraction of its input, made
# here from the DEF as the sign-off makes it.
$(LP_UNSIZED)/parasitics/typ_1p20V_25C.spef: $(LP_UNSIZED_DB) flow/lp/size_extract.tcl
	EXTRACT_LEFS="$(PLACED_LEFS)" EXTRACT_DEF=$(abspath $(LP_UNSIZED))/6_final.def \
	  EXTRACT_STEM=$(abspath $(LP_UNSIZED))/parasitics/unsized RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -no_init -threads $(LP_THREADS) -exit flow/lp/size_extract.tcl > $(LP_UNSIZED)/extract.log 2>&1 \
	  || { tail -20 $(LP_UNSIZED)/extract.log; exit 1; }
	$(foreach corner,$(VIEW_CORNERS),mv $(LP_UNSIZED)/parasitics/unsized_$(firstword $(subst _, ,$(corner))).spef \
	  $(LP_UNSIZED)/parasitics/$(corner).spef;)

# POST-ROUTE SIZING
# The downsizing stage (lp/size.mk) on the filled layout. Its activity file is
# optional, since a clean build has no sign-off run of the derivative yet.
# The clock tree is left as built: it has the buffers that fanout 8 and the
# 150 ps target need and no more, and downsizing it in lp-route5's first trial
# moved the gated branches' latency and took setup at slow from 0.630 to
# 0.010 ns.
LP_SIZE_DIR    := $(LP_DIR)/size
LP_SIZED_DB    := $(LP_SIZE_DIR)/result/sized.odb
LP_SIZE_ACTIVITY ?=
LP_SIZE_STAGE   = $(MAKE) --no-print-directory size-stage SIZE_IN=$(LP_UNSIZED_DB) SIZE_SPEF_DIR=$(LP_UNSIZED)/parasitics \
  SIZE_ACTIVITY=$(LP_SIZE_ACTIVITY) SIZE_DIR=$(LP_SIZE_DIR) SIZE_OUT=$(LP_SIZED_DB) SIZE_THREADS=$(LP_THREADS) \
  SIZE_CLOCK_TREE=0

lp-size: $(LP_UNSIZED)/parasitics/typ_1p20V_25C.spef
	$(LP_SIZE_STAGE)

# FINAL REPORT AND GDS
# The sized database takes the place of the flow's filled one, and the flow's
# final report and GDS steps write the final views from it, as for an ECO.
# The unsized stage writes the flow's 6_final files too, so the final
# database, parasitics, SDC and ECO forecast are kept in LP_FINAL, and the views and checks
# read them there (LP_FINAL_RESULTS): when the sized database came out
# unchanged after a new unsized run, the flow's folder held the unsized
# layout while LP_FINAL held the sized one.
LP_FINAL_RESULTS := $(abspath $(LP_FINAL))
lp-final: $(LP_GDS)

$(STAMP_DIR)/lp_final.sha256: lp-size FORCE
	@$(call update_stamp,$(LP_SIZED_DB) $(LP_UNSIZED)/6_1_fill.sdc flow/lp/final_report.tcl flow/final_report.tcl,$(LP_THREADS))

$(LP_GDS): $(STAMP_DIR)/lp_final.sha256
	rm -rf $(LP_FINAL)
	cp $(LP_SIZED_DB) $(LP_RESULTS)/6_1_fill.odb
	cp $(LP_UNSIZED)/6_1_fill.sdc $(LP_RESULTS)/6_1_fill.sdc
	$(LP_FLOW_MAKE) do-6_report do-gds
	mkdir -p $(LP_FINAL)
	cp $(LP_RESULTS)/6_final.odb $(LP_RESULTS)/6_final.spef $(LP_RESULTS)/6_final.sdc \
	  $(LP_REPORTS)/6_final_eco_forecast.txt $(LP_FINAL)/
	cp $(LP_RESULTS)/6_final.def $(LP_FINAL)/$(TOP).def
	cp $(LP_RESULTS)/6_final.v $(LP_FINAL)/$(TOP).v
	cp $(LP_RESULTS)/6_final.gds $@
	@cat $(LP_REPORTS)/6_final_summary.txt $(LP_REPORTS)/6_final_eco_forecast.txt

lp: $(LP_GDS)

.PHONY: lp lp-synth lp-place lp-grt lp-route lp-size lp-final

# CLOCK TREE FIGURES
# Buffers and levels of each tree, insertion delay, skew and slew at the
# registers, and the power report with the tool's default activity, for the
# derivative and for the functional-ECO revision's database, at the slow and
# typical corners.
LP_CLOCK_DIR     := $(LP_DIR)/clock_tree
LP_CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C

# $(1) the flow's results, $(2) the report folder
define clock_sessions
	rm -rf $(2)
	mkdir -p $(2)
	$(foreach corner,$(LP_CLOCK_CORNERS),REVISION=eco CHECK_CORNER=$(corner) CHECK_LIBS="$(call view_libs,$(corner))" \
	  CHECK_DB=$(1)/6_final.odb CHECK_SDC=constraints/func.sdc CHECK_SPEF=$(1)/6_final.spef \
	  CHECK_REPORT=$(abspath $(2))/$(corner).txt \
	  $(LAYOUT_EXE) -threads 1 -exit scripts/clock_tree.tcl > $(2)/$(corner).log 2>&1 \
	  || { tail -20 $(2)/$(corner).log; exit 1; };)
	@for corner in $(LP_CLOCK_CORNERS); do cat $(2)/$$corner.txt; grep -E "^(Clock|Total) " $(2)/$$corner.log; done
endef

lp-clock-tree: $(LP_GDS)
	$(call clock_sessions,$(LP_FINAL_RESULTS),$(LP_CLOCK_DIR)/lp)

lp-clock-tree-feco: | $(FECO_RESULTS)/6_final.odb
	$(call clock_sessions,$(FECO_RESULTS),$(LP_CLOCK_DIR)/feco)

.PHONY: lp-clock-tree lp-clock-tree-feco

# VIEWS
LP_RUN       ?= lp-route9

views-lp: $(LP_VIEWS_DIR)/$(TOP).lef

$(LP_VIEWS_DIR)/$(TOP).lef: $(LP_GDS)
	$(call write_views,$(LP_FINAL_RESULTS),$(LP_FINAL),$(LP_VIEWS_DIR),REVISION=eco,views-lp,$(LP_RUN))

# SAME BOUNDARY
# The derivative's abstract against the functional-ECO revision's committed
# one: every line but the header, the obstructions and the pins' antenna
# figures must be equal, so the size, the pins, their order, shapes and
# places. The -test target moves one pin of a copy by 1 um, which must fail,
# and changes the obstructions and antenna figures of another, which must pass.
LP_LEF_REFERENCE := views/feco/$(TOP).lef
LP_LEF_TEST      := $(LP_DIR)/lef_check
lef_boundary      = python3 scripts/lef_boundary.py --lef $(1) --reference $(LP_LEF_REFERENCE)

lef-check-lp: $(LP_VIEWS_DIR)/$(TOP).lef
	$(call lef_boundary,$(LP_VIEWS_DIR)/$(TOP).lef)

lef-check-lp-test: $(LP_VIEWS_DIR)/$(TOP).lef
	mkdir -p $(LP_LEF_TEST)
	awk -v CONVFMT=%.4f '$$0 == "  PIN $(ABSTRACT_PIN)" {pin = 1} pin && $$1 == "RECT" {$$3 += 1; $$5 += 1} \
	  $$0 == "  END $(ABSTRACT_PIN)" {pin = 0} 1' $(LP_VIEWS_DIR)/$(TOP).lef > $(LP_LEF_TEST)/moved_pin.lef
	$(call lef_boundary,$(LP_LEF_TEST)/moved_pin.lef) --expect-failure \
	  > $(LP_LEF_TEST)/moved_pin.log || { cat $(LP_LEF_TEST)/moved_pin.log; exit 1; }
	grep -F "FAIL: pin $(ABSTRACT_PIN) differs" $(LP_LEF_TEST)/moved_pin.log
	awk '$$1 ~ /^ANTENNA/ {$$2 = $$2 * 2} 1; $$0 == "  OBS" {print "    LAYER Metal1 ;"; print "     RECT  0 0 10 10 ;"}' \
	  $(LP_LEF_REFERENCE) > $(LP_LEF_TEST)/obstructions.lef
	$(call lef_boundary,$(LP_LEF_TEST)/obstructions.lef) > $(LP_LEF_TEST)/obstructions.log \
	  || { cat $(LP_LEF_TEST)/obstructions.log; exit 1; }
	@echo "lef-check-lp-test: the moved pin was found, and changed obstructions and antenna figures passed"

.PHONY: views-lp lef-check-lp lef-check-lp-test

# PICTURES
LP_PICTURE_RUN = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
  openroad -no_init -exit scripts/layout_pictures.tcl > $(LP_DIR)/pictures.log 2>&1

lp-pictures: $(LP_GDS)
	PICTURE_GRID=0 PICTURE_DEF=$(LP_RESULTS)/3_5_place_dp.def PICTURE_PNG=$(abspath $(LP_DIR))/placement.png $(LP_PICTURE_RUN)
	PICTURE_GRID=1 PICTURE_DEF=$(abspath $(LP_FINAL))/$(TOP).def PICTURE_PNG=$(abspath $(LP_DIR))/layout.png $(LP_PICTURE_RUN)

.PHONY: lp-pictures
