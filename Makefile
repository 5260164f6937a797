TOP := slice_conceal

.DEFAULT_GOAL := place

# PATHS
BUILD        := build
SYNTH_DIR    := $(BUILD)/synth
LAYOUT_DIR   := $(BUILD)/layout
STAMP_DIR    := $(BUILD)/stamps
RESULTS      := $(abspath $(LAYOUT_DIR))/results/ihp-sg13g2/$(TOP)/base
REPORTS      := $(abspath $(LAYOUT_DIR))/reports/ihp-sg13g2/$(TOP)/base
LOGS         := $(abspath $(LAYOUT_DIR))/logs/ihp-sg13g2/$(TOP)/base
PLACED_DEF   := $(LAYOUT_DIR)/placed.def
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# The equivalence check refuses paths through the build link.
EQUIV_DIR    := $(shell readlink -f $(BUILD))/equivalence

# THREADS
SYNTH_THREADS  ?= 4
LAYOUT_THREADS ?= 8
MUTANT_THREADS ?= 3

# DESIGN
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC  ?= constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

include tools/tools.mk
include tools/proofs.mk

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and settings. It is rewritten
# only when that sum changes, so a stage reruns on content, not on dates.
update_stamp = mkdir -p $(@D) && cat $(1) > /dev/null && \
  sum=$$( { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-64 ) && \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

# The clock tree and routing files are left out of the placement's sum, so
# that their changes restart the layout at the clock tree.
ROUTE_FILES   = flow/route.mk flow/clock_trunk.tcl flow/clock_roots.tcl flow/cts.tcl flow/global_route_layers.tcl flow/global_route_report.tcl flow/final_report.tcl scripts/stage_report.tcl

# The scripts of the ECO, the functional ECO and the two derivatives lie
# in folders of their own under flow, which are no inputs of the base layout.
SYNTH_INPUTS  = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
LAYOUT_INPUTS = $(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(filter-out $(ROUTE_FILES) flow/eco flow/feco flow/lp flow/bist flow/spare flow/meco,$(wildcard flow/*)) scripts/eco_forecast.tcl tools/tools.mk
ROUTE_INPUTS  = $(PLACED_DEF) $(ROUTE_FILES) flow/config.mk flow/timing_summary.tcl scripts/eco_forecast.tcl tools/tools.mk
EQUIV_INPUTS  = $(RESULTS)/3_5_place_dp.v $(RTL_COPY) $(EQUIV_TEMPLATE) tools/tools.mk

$(STAMP_DIR)/synth.sha256: FORCE
	@$(call update_stamp,$(SYNTH_INPUTS),$(RTL_FILES) $(FLOW_SDC) $(MACROS))

$(STAMP_DIR)/layout.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	@$(call update_stamp,$(LAYOUT_INPUTS),$(FLOW_SDC) $(LAYOUT_THREADS))

$(STAMP_DIR)/route.sha256: $(PLACED_DEF) FORCE
	@$(call update_stamp,$(ROUTE_INPUTS),$(LAYOUT_THREADS))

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

# CLOCK TREE AND ROUTING
# Each stage keeps its database. Give ROUTE_STAGES the later stages alone to
# restart there, such as ROUTE_STAGES="5_1_grt 5_2_route".
ROUTED_DEF   := $(LAYOUT_DIR)/routed.def
ROUTE_STAGES ?= 4_1_cts 4_cts 5_1_grt 5_2_route

route: $(ROUTED_DEF)

$(ROUTED_DEF): $(STAMP_DIR)/route.sha256
	rm -f $@
	$(FLOW_MAKE) $(addprefix do-,$(ROUTE_STAGES))
	$(FLOW_MAKE) 4_cts.odb.def 5_1_grt.odb.def 5_2_route.odb.def
	cp $(RESULTS)/5_2_route.odb.def $@
	@cat $(REPORTS)/4_cts_summary.txt $(REPORTS)/5_global_route_summary.txt

# FILL, GDS AND FINAL VIEWS
FINAL_DIR := $(LAYOUT_DIR)/final
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds

final: $(FINAL_GDS)

$(FINAL_GDS): $(ROUTED_DEF)
	rm -rf $(FINAL_DIR)
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $(RESULTS)/6_final.gds $@
	@cat $(REPORTS)/6_final_summary.txt $(REPORTS)/6_final_eco_forecast.txt

# BLOCK VIEWS
# The views are written by the layout tool, which reads the flow's database.
# Each Liberty view comes from a session of its own corner and an SDC without
# set_driving_cell, which would count the clock port's driver into every arc.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# The fast SRAM views exist only at -55 C.
sram_corner = $(subst m40C,m55C,$(1))
view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(call sram_corner,$(1)).lib)

# The SDC of each sign-off mode is written from a session of the slow corner
# with the parasitics in, since its port budgets count from register clock
# pins that the layout decides.
MODES = func shift

# The text views are committed in views/, so each names the make target and
# the layout run that wrote it, and the final DEF's checksum.
LAYOUT_RUN := route-14
ECO_RUN    := eco-route14
TEXT_VIEWS  = $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) $(foreach mode,$(MODES),$(TOP)_$(mode).sdc)

# $(1) the flow's results, $(2) the final folder, $(3) the views folder,
# $(4) the environment of the revision, $(5) the make target, $(6) the run
define write_views
	rm -rf $(3)
	mkdir -p $(3)
	cp $(2)/$(TOP).gds $(2)/$(TOP).v $(3)/
	cp $(1)/6_final.spef $(3)/$(TOP).spef
	grep -v "^set_driving_cell" $(1)/6_final.sdc > $(3)/$(TOP).sdc
	$(foreach corner,$(VIEW_CORNERS),$(4) VIEW_CORNER=$(corner) VIEW_LIBS="$(call view_libs,$(corner))" \
	  VIEW_DB=$(1)/6_final.odb VIEWS_DIR=$(abspath $(3)) TOP=$(TOP) \
	  $(LAYOUT_EXE) -threads 1 -exit scripts/write_views.tcl > $(3)/$(corner).log 2>&1 \
	  || { tail -20 $(3)/$(corner).log; exit 1; };)
	$(foreach mode,$(MODES),$(4) VIEW_LIBS="$(call view_libs,slow_1p08V_125C)" VIEW_DB=$(1)/6_final.odb \
	  VIEW_SPEF=$(1)/6_final.spef VIEW_MODE_SDC=constraints/$(mode).sdc VIEW_SDC=$(abspath $(3))/$(TOP)_$(mode).sdc \
	  $(LAYOUT_EXE) -threads 1 -exit scripts/write_mode_sdc.tcl > $(3)/$(mode).log 2>&1 \
	  || { tail -20 $(3)/$(mode).log; exit 1; };)
	sum=$$(sha256sum $(2)/$(TOP).def | cut -c1-64) && \
	  for view in $(TEXT_VIEWS); do \
	    python3 scripts/view_header.py $(3)/$$view "Written by make $(5) from layout run $(6), final DEF sha256 $$sum" || exit 1; \
	  done
	ls -l $(3)
endef

views: $(VIEWS_DIR)/$(TOP).lef

$(VIEWS_DIR)/$(TOP).lef: $(FINAL_GDS)
	$(call write_views,$(RESULTS),$(FINAL_DIR),$(VIEWS_DIR),,views,$(LAYOUT_RUN))

# ECO REVISION
# The ECO is made on the frozen base's final database, in a flow variant of
# its own, and never starts the base's stages. Its stamp holds the base
# database's content, so a new base makes it run again. The steps are in
# flow/eco, each writing a database and a report into build/eco, and the
# flow's final report and GDS steps finish it. Hold is repaired at the
# typical corner too.
include tools/eco.mk

ECO_DIR      := $(BUILD)/eco
ECO_FINAL    := $(ECO_DIR)/final
ECO_GDS      := $(ECO_FINAL)/$(TOP).gds
ECO_RESULTS  := $(abspath $(LAYOUT_DIR))/results/ihp-sg13g2/$(TOP)/eco
ECO_REPORTS  := $(abspath $(LAYOUT_DIR))/reports/ihp-sg13g2/$(TOP)/eco
ECO_WORK     := $(foreach kind,results logs reports objects,$(abspath $(LAYOUT_DIR))/$(kind)/ihp-sg13g2/$(TOP)/eco)
BASE_DB      := $(RESULTS)/6_final.odb
BASE_DEF     := $(FINAL_DIR)/$(TOP).def
ECO_INPUTS    = $(BASE_DB) $(SDC_FILES) $(wildcard flow/eco/*.tcl) flow/config.mk flow/route.mk flow/fastroute.tcl \
  flow/global_route_layers.tcl flow/final_report.tcl flow/timing_summary.tcl scripts/stage_report.tcl \
  scripts/eco_forecast.tcl tools/tools.mk tools/eco.mk
ECO_MAKE      = REVISION=eco $(FLOW_MAKE) FLOW_VARIANT=eco CORNERS="slow typ fast" \
  TYP_LIB_FILES="$(call view_libs,typ_1p20V_25C)"

$(STAMP_DIR)/eco.sha256: FORCE | $(BASE_DB)
	@$(call update_stamp,$(ECO_INPUTS),$(LAYOUT_THREADS))

$(BASE_DB):
	@echo "the ECO needs the base layout's $@, which make final builds"; exit 1

eco: $(ECO_GDS)

$(ECO_GDS): $(STAMP_DIR)/eco.sha256
	rm -rf $(ECO_DIR) $(ECO_WORK)
	mkdir -p $(ECO_DIR)
	ECO_BASE_DB=$(BASE_DB) ECO_DIR=$(abspath $(ECO_DIR)) ECO_HOLD_REPAIR="$(ECO_HOLD_REPAIR)" \
	  $(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=6_eco > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	$(ECO_MAKE) do-6_report do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.gds $@
	@cat $(ECO_DIR)/0_base_timing.txt $(ECO_DIR)/5_eco_timing.txt $(ECO_REPORTS)/6_final_summary.txt

# ECO VIEWS
ECO_VIEWS_DIR := $(BUILD)/views_eco

views-eco: $(ECO_VIEWS_DIR)/$(TOP).lef

$(ECO_VIEWS_DIR)/$(TOP).lef: $(ECO_GDS)
	$(call write_views,$(ECO_RESULTS),$(ECO_FINAL),$(ECO_VIEWS_DIR),REVISION=eco,views-eco,$(ECO_RUN))

# FUNCTIONAL ECO PATHS
# Its stage and checks are in eco/layout.mk, included at the end.
FECO_DIR       := $(BUILD)/feco
FECO_FINAL     := $(FECO_DIR)/final
FECO_GDS       := $(FECO_FINAL)/$(TOP).gds
FECO_VIEWS_DIR := $(BUILD)/views_feco

# COMMITTED VIEWS
# The text views of every revision are kept in views/, and each whole sign-off
# compares them with those just built. The GDS, netlist and SPEF are not
# committed, so their checksums are kept in runs/.
HANDOFF_SUMS := runs/handoff.sha256

# $(1) the view folders of VIEW_REVISIONS, in that order
handoff_sums = { echo "\# written by make views-record"; \
  echo "\# GDS: sha256 with the write dates of the library and its structures blanked (scripts/gds_sum.py)"; \
  python3 scripts/gds_sum.py $(addsuffix /$(TOP).gds,$(1)) || exit 1; \
  echo "\# netlist, SPEF and text views: sha256"; \
  sha256sum $(foreach folder,$(1),$(addprefix $(folder)/$(TOP).,v spef)) \
    $(foreach revision,$(VIEW_REVISIONS),$(addprefix views/$(revision)/,$(TEXT_VIEWS))); }

LP_VIEWS_DIR := $(BUILD)/views_lp
LP_DIR       := $(BUILD)/lp
LP_FINAL     := $(LP_DIR)/final
LP_GDS       := $(LP_FINAL)/$(TOP).gds
BIST_VIEWS_DIR := $(BUILD)/views_bist
BIST_DIR       := $(BUILD)/bist
BIST_FINAL     := $(BIST_DIR)/final
BIST_GDS       := $(BIST_FINAL)/$(TOP).gds
SPARE_VIEWS_DIR := $(BUILD)/views_spare
MECO_VIEWS_DIR  := $(BUILD)/views_meco
SPARE_DIR       := $(BUILD)/spare
SPARE_FINAL     := $(SPARE_DIR)/final
SPARE_GDS       := $(SPARE_FINAL)/$(TOP).gds
VIEW_REVISIONS = base eco feco lp bist spare meco
VIEW_FOLDERS   = $(VIEWS_DIR) $(ECO_VIEWS_DIR) $(FECO_VIEWS_DIR) $(LP_VIEWS_DIR) $(BIST_VIEWS_DIR) $(SPARE_VIEWS_DIR) \
  $(MECO_VIEWS_DIR)
VIEW_LEFS      = $(addsuffix /$(TOP).lef,$(VIEW_FOLDERS))

views-record: $(VIEW_LEFS)
	rm -rf $(addprefix views/,$(VIEW_REVISIONS))
	@set -e; set -- $(VIEW_FOLDERS); for revision in $(VIEW_REVISIONS); do \
	  mkdir -p views/$$revision; \
	  cp $(addprefix $$1/,$(TEXT_VIEWS)) views/$$revision/; shift; \
	done
	$(call handoff_sums,$(VIEW_FOLDERS)) > $(HANDOFF_SUMS)

# The views just built against the recorded sums: the GDS files by their sums
# with dates blanked, the rest by sha256. The -test target checks a copy of
# the sums that points at a copy of the ECO netlist with one changed line.
HANDOFF_TEST := $(BUILD)/handoff_test

# $(1) the sums file, $(2) the work folder
handoff_check = mkdir -p $(2) && grep '\.gds$$' $(1) > $(2)/gds_recorded.sha256 && \
  python3 scripts/gds_sum.py $$(awk '{print $$2}' $(2)/gds_recorded.sha256) > $(2)/gds_built.sha256 && \
  diff $(2)/gds_recorded.sha256 $(2)/gds_built.sha256 && \
  grep -v '^\#' $(1) | grep -v '\.gds$$' | sha256sum --check --strict --quiet

handoff-check: $(VIEW_LEFS)
	$(call handoff_check,$(HANDOFF_SUMS),$(HANDOFF_TEST)/built)
	@echo "handoff-check: $$(grep -vc '^#' $(HANDOFF_SUMS)) views have the recorded checksums"

handoff-check-test: $(ECO_VIEWS_DIR)/$(TOP).lef
	rm -rf $(HANDOFF_TEST)/changed
	mkdir -p $(HANDOFF_TEST)/changed
	sed '0,/^ sg13g2_buf_2 /s/^ sg13g2_buf_2 /  sg13g2_buf_2 /' $(ECO_VIEWS_DIR)/$(TOP).v > $(HANDOFF_TEST)/changed/$(TOP).v
	sed 's|$(ECO_VIEWS_DIR)/$(TOP).v$$|$(HANDOFF_TEST)/changed/$(TOP).v|' $(HANDOFF_SUMS) > $(HANDOFF_TEST)/changed/sums.sha256
	! ( $(call handoff_check,$(HANDOFF_TEST)/changed/sums.sha256,$(HANDOFF_TEST)/changed) ) > $(HANDOFF_TEST)/changed/check.log 2>&1
	grep -q "changed/$(TOP).v: FAILED" $(HANDOFF_TEST)/changed/check.log
	@echo "handoff-check-test: the changed netlist was refused"

.PHONY: views-record handoff-check handoff-check-test

# TIMING MODEL
# Each corner's Liberty model, inside a wrapper that keeps the block's ports,
# is timed with the functional SDC and held port by port to the block's flat
# timing from the same database and parasitics. The port budgets count from a
# register's clock pin, so the wrapper adds that pin's arrival in the flat
# session to each. Flat slack is taken without the common clock path credit,
# which a model can't give back. The tolerance covers the models' table
# lookups between index points.
MODEL_TOLERANCE := 0.005
MODEL_CLOCKS    := clk clk_cfg
MODEL_NOT_CARRIED := "rst_*=bounded by set_max_delay without clock latency" \
  "scan_out*=held constant by test_mode inside the block, which case analysis can't see through a model"

# $(1) the flow's results, $(2) the views folder, $(3) the check folder,
# $(4) the environment of the revision, $(5) the corners
define model_sessions
	$(foreach corner,$(5),mkdir -p $(3)/$(corner) && \
	  $(4) CHECK_STEP=flat CHECK_DIR=$(abspath $(3))/$(corner) TOP=$(TOP) CHECK_CORNER=$(corner) \
	  CHECK_LIBS="$(call view_libs,$(corner))" CHECK_DB=$(1)/6_final.odb CHECK_SPEF=$(1)/6_final.spef \
	  CHECK_SDC=constraints/func.sdc $(LAYOUT_EXE) -threads 1 -exit scripts/model_check.tcl > $(3)/$(corner)/flat.log 2>&1 \
	  || { tail -20 $(3)/$(corner)/flat.log; exit 1; }; \
	  $(4) CHECK_STEP=model CHECK_DIR=$(abspath $(3))/$(corner) TOP=$(TOP) CHECK_CORNER=$(corner) \
	  CHECK_LIBS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib CHECK_MODEL=$(abspath $(2))/$(TOP)_$(corner).lib \
	  CHECK_SDC=constraints/func.sdc $(LAYOUT_EXE) -threads 1 -exit scripts/model_check.tcl > $(3)/$(corner)/model.log 2>&1 \
	  || { tail -20 $(3)/$(corner)/model.log; exit 1; };)
endef

model_judge = python3 scripts/model_check.py --tolerance $(MODEL_TOLERANCE) --clocks $(MODEL_CLOCKS) \
  --not-carried $(MODEL_NOT_CARRIED) --folders $(1)

model-check: $(VIEWS_DIR)/$(TOP).lef
	rm -rf $(LAYOUT_DIR)/model_check
	$(call model_sessions,$(RESULTS),$(VIEWS_DIR),$(LAYOUT_DIR)/model_check,,$(VIEW_CORNERS))
	$(call model_judge,$(addprefix $(LAYOUT_DIR)/model_check/,$(VIEW_CORNERS))) --table $(LAYOUT_DIR)/model_check/table.txt

model-check-eco: $(ECO_VIEWS_DIR)/$(TOP).lef
	rm -rf $(ECO_DIR)/model_check
	$(call model_sessions,$(ECO_RESULTS),$(ECO_VIEWS_DIR),$(ECO_DIR)/model_check,REVISION=eco,$(VIEW_CORNERS))
	$(call model_judge,$(addprefix $(ECO_DIR)/model_check/,$(VIEW_CORNERS))) --table $(ECO_DIR)/model_check/table.txt

# The bad model has tok_valid's setup arc 50 ps late at the slow corner.
MODEL_TEST := $(BUILD)/model_check_test
model-check-test: $(VIEWS_DIR)/$(TOP).lef
	rm -rf $(MODEL_TEST)
	mkdir -p $(MODEL_TEST)/views
	python3 tests/model/shift_arc.py $(VIEWS_DIR)/$(TOP)_$(SLOW_CORNER).lib $(MODEL_TEST)/views/$(TOP)_$(SLOW_CORNER).lib \
	  tok_valid 0.05
	$(call model_sessions,$(RESULTS),$(MODEL_TEST)/views,$(MODEL_TEST),,$(SLOW_CORNER))
	$(call model_judge,$(MODEL_TEST)/$(SLOW_CORNER)) --expect-failure > $(MODEL_TEST)/judge.log
	grep "FAIL: $(SLOW_CORNER) tok_valid setup: .* over the" $(MODEL_TEST)/judge.log
	@echo "model-check-test: the moved arc was found"

.PHONY: model-check model-check-eco model-check-test

# LEF ABSTRACT
# The abstract that the chip team places the block by, held to the final DEF
# of its revision. The -test target moves one pin of a copy by 1 um and adds a
# TopMetal2 shape to another copy, and each must fail with its own message.
ABSTRACT_DIR  := $(BUILD)/abstract
ABSTRACT_PIN  := tok_data[0]
abstract_check = python3 scripts/abstract_check.py --lef $(1) --def $(2) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

abstract-check: $(VIEWS_DIR)/$(TOP).lef
	$(call abstract_check,$(VIEWS_DIR)/$(TOP).lef,$(FINAL_DIR)/$(TOP).def)

abstract-check-eco: $(ECO_VIEWS_DIR)/$(TOP).lef
	$(call abstract_check,$(ECO_VIEWS_DIR)/$(TOP).lef,$(ECO_FINAL)/$(TOP).def)

# CONVFMT keeps the moved coordinates at full precision.
abstract-check-test: $(VIEWS_DIR)/$(TOP).lef
	mkdir -p $(ABSTRACT_DIR)
	awk -v CONVFMT=%.4f '$$0 == "  PIN $(ABSTRACT_PIN)" {pin = 1} pin && $$1 == "RECT" {$$3 += 1; $$5 += 1} \
	  $$0 == "  END $(ABSTRACT_PIN)" {pin = 0} 1' $(VIEWS_DIR)/$(TOP).lef > $(ABSTRACT_DIR)/moved_pin.lef
	$(call abstract_check,$(ABSTRACT_DIR)/moved_pin.lef,$(FINAL_DIR)/$(TOP).def) --expect-failure \
	  > $(ABSTRACT_DIR)/moved_pin.log || { cat $(ABSTRACT_DIR)/moved_pin.log; exit 1; }
	grep -F "FAIL: pin $(ABSTRACT_PIN) differs" $(ABSTRACT_DIR)/moved_pin.log
	awk '1; $$0 == "  OBS" {print "    LAYER TopMetal2 ;"; print "     RECT  0 0 10 10 ;"}' \
	  $(VIEWS_DIR)/$(TOP).lef > $(ABSTRACT_DIR)/top_metal2.lef
	$(call abstract_check,$(ABSTRACT_DIR)/top_metal2.lef,$(FINAL_DIR)/$(TOP).def) --expect-failure \
	  > $(ABSTRACT_DIR)/top_metal2.log || { cat $(ABSTRACT_DIR)/top_metal2.log; exit 1; }
	grep -F "FAIL: TopMetal2: shapes in OBS" $(ABSTRACT_DIR)/top_metal2.log
	@echo "abstract-check-test: the moved pin and the TopMetal2 shape were both found"

.PHONY: abstract-check abstract-check-eco abstract-check-test

# MEMORY CONES
# The logic between the SRAM macros' pins and the nearest flops, latches and
# ports, which scan reaches only through those flops. Every start and end point
# must be a scan flop, a port, a constant or another macro.
CONES_DIR    := $(BUILD)/memory_cones
MACRO_LIBS    = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
MEMORY_CONES  = python3 scripts/memory_cones.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --macro-liberty $(MACRO_LIBS)

memory-cones: $(FINAL_GDS)
	mkdir -p $(CONES_DIR)
	$(MEMORY_CONES) --netlist $(FINAL_DIR)/$(TOP).v --table $(CONES_DIR)/base.txt

memory-cones-eco: $(ECO_GDS)
	mkdir -p $(CONES_DIR)
	$(MEMORY_CONES) --netlist $(ECO_FINAL)/$(TOP).v --table $(CONES_DIR)/eco.txt

# The bad case drives one address bit of its macro from a flop without scan,
# through a NAND and an inverter.
memory-cones-test:
	mkdir -p $(CONES_DIR)
	$(MEMORY_CONES) --expect-failure --netlist tests/cases/memory_cones_bad/netlist.v \
	  > $(CONES_DIR)/test.log || { cat $(CONES_DIR)/test.log; exit 1; }
	grep -q "^FAIL: u_memory input cone starts at non-scan flop or latch u_hold (sg13g2_dfrbp_1)" $(CONES_DIR)/test.log
	@echo "memory-cones-test: the non-scan flop u_hold was found"

.PHONY: memory-cones memory-cones-eco memory-cones-test

# ECO CHANGES
# Every cell that the ECO moved, with the added or resized cell that it made
# room for, and the share of the base's instances that it added or resized.
eco-changes: $(ECO_GDS)
	python3 scripts/eco_changes.py --base $(BASE_DEF) --eco $(ECO_FINAL)/$(TOP).def

# The bad case adds and resizes 2 of its 11 cells, removes one, moves one
# beside no change and one too far.
eco-changes-test:
	mkdir -p $(BUILD)/eco_test
	python3 scripts/eco_changes.py --expect-failure --base tests/cases/eco_bad/base.def --eco tests/cases/eco_bad/eco.def \
	  > $(BUILD)/eco_test/changes.log || { cat $(BUILD)/eco_test/changes.log; exit 1; }
	grep -q "base's instances, over 3%" $(BUILD)/eco_test/changes.log
	grep -q "_003_ (sg13g2_a21oi_1) was removed" $(BUILD)/eco_test/changes.log
	grep -q "_005_ moved 1.00 um with no added or resized cell within 20 um" $(BUILD)/eco_test/changes.log
	grep -q "hold2 moved 90.00 um for hold3" $(BUILD)/eco_test/changes.log
	@echo "eco-changes-test: the share, the removed cell and both moves were found"

# SIGN-OFF
# The whole sign-offs of the four revisions, with the release bars
# (RELEASE_FLAGS, under which nothing may be open). Two run at a time, since three
# together would not fit in the machine's 47 GB: one lane runs the
# low-power derivative and then the ECO, the other the base and then the
# functional ECO, and a third lane of 3 threads repeats the mutant proofs of
# the functional ECO and both derivatives beside them. Then the released
# checksums and the project's own checks of what the sign-off doesn't
# measure, the derivative's power tables on the whole runs. The views are
# built first, since each sign-off compares them with the committed ones.
SIGNOFF_THREADS ?= 6
OWN_CHECKS     = outline check-route scan-check reset-x-check port-distance current-density model-check \
  model-check-test abstract-check abstract-check-test memory-cones memory-cones-test
OWN_CHECKS_ECO = outline-eco check-route-eco scan-check-eco reset-x-check-eco eco-changes port-distance-eco \
  current-density-eco model-check-eco abstract-check-eco memory-cones-eco
RELEASED_CHECKS = released-check freeze-check handoff-check handoff-check-test

# $(1) the configuration, $(2) the report folder
SIGNOFF_FLAGS ?=
RELEASE_FLAGS ?= --release
signoff_run = mkdir -p $(BUILD)/signoff && signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(2) \
  > $(2).log 2>&1; status=$$?; tail -n 40 $(2).log; exit $$status

MUTANT_CHECKS_RELEASE = lp-mutants lp-mutants-test feco-mutants-released feco-mutant-store-read feco-mutant-store-read-test \
  bist-mutants bist-mutants-test

# The four released revisions' whole runs go two lanes side by side, with the
# mutant proofs in a third. Then the memory BIST derivative's whole run and
# the own checks of every revision go in one lane, beside the drc check with
# the kit's extra rules on its GDS. A release run leaves those rules out on a
# block of over 10,000 cells (the sign-off's decks notes). The other four
# revisions' extra-rule runs are left to make signoff-extra-rules, and have
# not run on their GDS files of release 1.4.
signoff: $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).lef $(ECO_GDS) $(ECO_VIEWS_DIR)/$(TOP).lef $(FECO_GDS) $(FECO_VIEWS_DIR)/$(TOP).lef \
  feco-synth $(LP_GDS) $(LP_VIEWS_DIR)/$(TOP).lef $(BIST_GDS) $(BIST_VIEWS_DIR)/$(TOP).lef
	status=0; \
	  $(MAKE) --no-print-directory -k -j 3 signoff-lane-lp signoff-lane-base signoff-lane-mutants \
	    SIGNOFF_FLAGS="$(RELEASE_FLAGS)" || status=1; \
	  $(MAKE) --no-print-directory -k -j 2 signoff-lane-bist signoff-extra-bist SIGNOFF_FLAGS="$(RELEASE_FLAGS)" || status=1; \
	  echo "make signoff: status $$status"; exit $$status

signoff-lane-bist:
	status=0; $(MAKE) --no-print-directory signoff-bist-run || status=1; \
	  $(MAKE) --no-print-directory signoff-own-checks || status=1; exit $$status

# The drc check with the kit's extra rules on each released revision's GDS,
# all four side by side at 3 threads (about 8 GB each).
EXTRA_RULES_THREADS ?= 3
EXTRA_RULES_RUNS = signoff-extra-base signoff-extra-eco signoff-extra-feco signoff-extra-lp
extra_rules_run = signoff run signoff/$(1).toml -j $(EXTRA_RULES_THREADS) --only drc --out $(BUILD)/signoff/$(2)_extra \
  > $(BUILD)/signoff/$(2)_extra.log 2>&1; status=$$?; tail -n 8 $(BUILD)/signoff/$(2)_extra.log; exit $$status

signoff-extra-rules:
	mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory -k -j 4 $(EXTRA_RULES_RUNS)

signoff-extra-base:
	$(call extra_rules_run,$(TOP),full)

signoff-extra-eco:
	$(call extra_rules_run,$(TOP)_eco,eco)

signoff-extra-feco:
	$(call extra_rules_run,$(TOP)_feco,feco)

signoff-extra-lp:
	$(call extra_rules_run,$(TOP)_lp,lp)

# The make below runs one level deeper than this one, and the summary reads
# its lines alone, so the bad inputs that the -test targets run in deeper
# makes are not counted as failures.
SIGNOFF_OWN_TARGETS = $(RELEASED_CHECKS) $(OWN_CHECKS) $(OWN_CHECKS_ECO) $(OWN_CHECKS_FECO) $(OWN_CHECKS_LP) $(OWN_CHECKS_BIST)

signoff-own-checks:
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/own_checks.status
	{ $(MAKE) --no-print-directory -j 1 -k $(SIGNOFF_OWN_TARGETS) \
	  MEASURE_REPORT_lp=$(LP_SIGNOFF) MEASURE_REPORT_feco=$(BUILD)/signoff/feco; \
	  echo $$? > $(BUILD)/signoff/own_checks.status; } 2>&1 | tee $(BUILD)/signoff/own_checks.log
	python3 scripts/check_summary.py --log $(BUILD)/signoff/own_checks.log --level $$(( $(MAKELEVEL) + 1 )) \
	  --status $$(cat $(BUILD)/signoff/own_checks.status) $(SIGNOFF_OWN_TARGETS)

# Each lane runs its second sign-off even when the first fails, and fails
# if either did; the checks after the lanes run even when a lane failed, so
# that one run shows every failure, and make signoff then fails.
signoff-lane-lp:
	status=0; $(MAKE) --no-print-directory signoff-lp-run || status=1; \
	  $(MAKE) --no-print-directory signoff-eco-run || status=1; exit $$status

signoff-lane-base:
	status=0; $(MAKE) --no-print-directory signoff-base-run || status=1; \
	  $(MAKE) --no-print-directory signoff-feco-run || status=1; exit $$status

signoff-lane-mutants:
	mkdir -p $(BUILD)/signoff; $(MAKE) --no-print-directory -j 1 $(MUTANT_CHECKS_RELEASE) MUTANT_THREADS=3 > $(BUILD)/signoff/mutants.log 2>&1; \
	  status=$$?; grep -E '^(feco|lp|bist)-mutant.*(passed|failed|: [0-9]+ s)' $(BUILD)/signoff/mutants.log; exit $$status

signoff-eco: $(ECO_GDS) $(ECO_VIEWS_DIR)/$(TOP).lef
	$(MAKE) --no-print-directory signoff-eco-run
	$(MAKE) --no-print-directory $(OWN_CHECKS_ECO)

signoff-base-run:
	$(call signoff_run,$(TOP),$(BUILD)/signoff/full)

signoff-eco-run:
	$(call signoff_run,$(TOP)_eco,$(BUILD)/signoff/eco)

signoff-feco: $(FECO_GDS) $(FECO_VIEWS_DIR)/$(TOP).lef feco-synth
	$(MAKE) --no-print-directory signoff-feco-run
	$(MAKE) --no-print-directory $(OWN_CHECKS_FECO)

signoff-feco-run:
	$(call signoff_run,$(TOP)_feco,$(BUILD)/signoff/feco)

.PHONY: signoff-base-run signoff-eco-run signoff-feco signoff-feco-run signoff-lane-lp signoff-lane-base signoff-lane-mutants signoff-extra-rules signoff-own-checks $(EXTRA_RULES_RUNS)

# Working runs leave out the drc check, whose extra rules take about two hours.
WORK_CHECKS := project,function,logic,layout,lvs,timing

signoff-work: $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).lef
	signoff run signoff/$(TOP).toml -j $(LAYOUT_THREADS) --only $(WORK_CHECKS) --out $(BUILD)/signoff/work

signoff-work-eco: $(ECO_GDS) $(ECO_VIEWS_DIR)/$(TOP).lef
	signoff run signoff/$(TOP)_eco.toml -j $(LAYOUT_THREADS) --only $(WORK_CHECKS) --out $(BUILD)/signoff/work_eco

signoff-work-feco: $(FECO_GDS) $(FECO_VIEWS_DIR)/$(TOP).lef feco-synth
	signoff run signoff/$(TOP)_feco.toml -j $(LAYOUT_THREADS) --only $(WORK_CHECKS) --out $(BUILD)/signoff/work_feco

.PHONY: signoff-work signoff-work-eco signoff-work-feco

# NETLIST FREEZE
# The frozen base's netlist and DEF, as make rebuilds them from the frozen
# commit's files. freeze-record writes their checksums, freeze-check compares a
# build with them.
FREEZE_SUMS  := runs/netlist_freeze.sha256
FREEZE_FILES  = $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def

freeze-record: $(FINAL_GDS)
	{ echo "# written by make freeze-record"; sha256sum $(FREEZE_FILES); } > $(FREEZE_SUMS)

freeze-check: $(FINAL_GDS)
	grep -v '^#' $(FREEZE_SUMS) | sha256sum --check --strict

# The -test target flips a digit of each sum in a copy, which must fail.
freeze-check-test: $(FINAL_GDS)
	mkdir -p $(BUILD)/freeze_test
	grep -v '^#' $(FREEZE_SUMS) | sed -e 's/^0/x/' -e 's/^[1-9a-f]/0/' -e 's/^x/1/' > $(BUILD)/freeze_test/bad.sha256
	! sha256sum --check --strict $(BUILD)/freeze_test/bad.sha256 > $(BUILD)/freeze_test/bad.log 2>&1
	grep -q "slice_conceal.v: FAILED" $(BUILD)/freeze_test/bad.log
	@echo "freeze-check-test: the altered sums were refused"

.PHONY: freeze-record freeze-check freeze-check-test

# RELEASED SOURCES
# The sources that the base, ECO and functional-ECO revisions are built and
# signed off from: the RTL, the design file, the benches and the mutant
# stand-ins, and every flow, constraint and tool file that the stamps of
# synthesis, layout, routing, the ECO and the functional ECO read. The
# derivative's flow lies in flow/lp and is none of them. A file added
# beside the released flow files or constraints would enter the base's
# stamps through their wildcards, so released-check refuses one that has no
# recorded sum.
RELEASED_SUMS   := runs/released_sources.sha256
RELEASED_FLOW    = flow/config.mk flow/route.mk $(wildcard flow/*.tcl) $(wildcard flow/eco/*) $(wildcard flow/feco/*) \
  $(SDC_FILES) tools/synth.tcl tools/tools.mk tools/eco.mk scripts/eco_forecast.tcl scripts/stage_report.tcl
RELEASED_FILES   = design.json $(RTL_FILES) $(BENCH_FILES) tests/scan/scan_shift_tb.sv tests/scan/reset_x_tb.sv \
  tests/mutants/stand_ins.v $(RELEASED_FLOW)

released-record:
	{ echo "# written by make released-record; RTL, design file, benches, flow, constraints and tool files of the base, ECO and functional-ECO revisions with both sets of port-rule mends of release 1.4"; \
	  sha256sum $(RELEASED_FILES); } > $(RELEASED_SUMS)

# $(1) the folder to check, $(2) the sums, as a path from that folder
released_check = cd $(1) && grep -v '^\#' $(2) | sha256sum --check --strict --quiet && \
  for file in $$(find flow constraints -maxdepth 1 -type f) $$(find flow/eco flow/feco -type f); do \
    grep -q "  $$file$$" $(2) || { echo "$$file: not among the released sources"; exit 1; }; done

# The low-power derivative's design file, RTL, layout make files and flow
# variant as released in 1.2, which the memory BIST derivative must leave as
# they are.
RELEASED_LP_SUMS  := runs/released_lp_sources.sha256
RELEASED_LP_FILES  = lp/design.json $(filter-out $(RELEASED_FILES),$(LP_RTL_FILES)) lp/layout.mk lp/size.mk $(wildcard flow/lp/*)

released-lp-record:
	{ echo "# written by make released-lp-record; the low-power derivative's sources, layout make files and flow variant with both sets of port-rule mends of release 1.4"; \
	  sha256sum $(RELEASED_LP_FILES); } > $(RELEASED_LP_SUMS)

released_lp_check = cd $(1) && grep -v '^\#' $(2) | sha256sum --check --strict --quiet && \
  for file in $$(find flow/lp lp/rtl -type f); do \
    grep -q "  $$file$$" $(2) || { echo "$$file: not among the released sources"; exit 1; }; done

released-check:
	$(call released_check,.,$(RELEASED_SUMS))
	$(call released_lp_check,.,$(RELEASED_LP_SUMS))
	@echo "released-check: $$(grep -vc '^#' $(RELEASED_SUMS)) released sources and $$(grep -vc '^#' $(RELEASED_LP_SUMS)) of the low-power derivative unchanged, none added"

# The -test target checks copies of the sources: one with a changed SRAM
# wrapper, one with a changed ECO script and one with a constraint file added.
RELEASED_TEST := $(BUILD)/released_test

# $(1) the case, $(2) the change made in its copy
released_case = rm -rf $(RELEASED_TEST)/$(1) && mkdir -p $(RELEASED_TEST)/$(1) && \
  cp --parents $(RELEASED_FILES) $(RELEASED_TEST)/$(1)/ && grep -v '^\#' $(RELEASED_SUMS) > $(RELEASED_TEST)/$(1)/sums.sha256 && \
  $(2) && ! ( $(call released_check,$(RELEASED_TEST)/$(1),sums.sha256) ) > $(RELEASED_TEST)/$(1).log 2>&1

released-check-test:
	$(call released_case,wrapper,echo "// changed" >> $(RELEASED_TEST)/wrapper/rtl/sram_512x64.sv)
	grep -q "rtl/sram_512x64.sv: FAILED" $(RELEASED_TEST)/wrapper.log
	$(call released_case,flow,echo "# changed" >> $(RELEASED_TEST)/flow/flow/eco/hold.tcl)
	grep -q "flow/eco/hold.tcl: FAILED" $(RELEASED_TEST)/flow.log
	$(call released_case,added,cp constraints/func.sdc $(RELEASED_TEST)/added/constraints/extra.sdc)
	grep -q "constraints/extra.sdc: not among the released sources" $(RELEASED_TEST)/added.log
	rm -rf $(RELEASED_TEST)/lp && mkdir -p $(RELEASED_TEST)/lp && cp --parents $(RELEASED_LP_FILES) $(RELEASED_TEST)/lp/ && \
	  grep -v '^\#' $(RELEASED_LP_SUMS) > $(RELEASED_TEST)/lp/sums.sha256 && echo "# changed" >> $(RELEASED_TEST)/lp/flow/lp/size.tcl && \
	  ! ( $(call released_lp_check,$(RELEASED_TEST)/lp,sums.sha256) ) > $(RELEASED_TEST)/lp.log 2>&1
	grep -q "flow/lp/size.tcl: FAILED" $(RELEASED_TEST)/lp.log
	rm -rf $(RELEASED_TEST)/lp_added && mkdir -p $(RELEASED_TEST)/lp_added && cp --parents $(RELEASED_LP_FILES) $(RELEASED_TEST)/lp_added/ && \
	  grep -v '^\#' $(RELEASED_LP_SUMS) > $(RELEASED_TEST)/lp_added/sums.sha256 && cp flow/lp/size.tcl $(RELEASED_TEST)/lp_added/flow/lp/extra.tcl && \
	  ! ( $(call released_lp_check,$(RELEASED_TEST)/lp_added,sums.sha256) ) > $(RELEASED_TEST)/lp_added.log 2>&1
	grep -q "flow/lp/extra.tcl: not among the released sources" $(RELEASED_TEST)/lp_added.log
	@echo "released-check-test: the changed wrapper, the changed ECO script, the added constraint file, the derivative's changed sizing script and its added flow file were refused"

.PHONY: released-record released-lp-record released-check released-check-test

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

# OUTLINE
# The outline derived from the placed cells and macros at 52% as a 4:1 strip;
# the flow's core must lie within 1% of it. The -test target holds the
# provisional outline of the plan to it, which must fail.
outline: $(PLACED_DEF)
	python3 scripts/derive_outline.py --def $(PLACED_DEF) --config flow/config.mk

outline-test: $(PLACED_DEF)
	python3 scripts/derive_outline.py --expect-failure --def $(PLACED_DEF) --config tests/cases/layout_bad.mk

# ECO FORECAST
# What the ECO revision's limits would fail on the final layout: hold at 60 ps
# of uncertainty and transitions over 1.0 ns, counted in a session of each
# corner with REVISION=eco and joined over the corners by class. check-route
# judges the forecast. The -test target joins made-up corner reports, whose
# forecast check-route's script must fail, and one that is cut short.
FORECAST_DIR  := $(LAYOUT_DIR)/eco_forecast
ECO_BAD  := tests/layout/eco_bad
eco_join  = python3 scripts/eco_by_class.py --reports $(1) --summary $(2)

eco-forecast: $(FINAL_GDS)
	rm -rf $(FORECAST_DIR)
	mkdir -p $(FORECAST_DIR)
	$(foreach corner,$(VIEW_CORNERS),REVISION=eco CHECK_CORNER=$(corner) CHECK_LIBS="$(call view_libs,$(corner))" \
	  CHECK_DB=$(RESULTS)/6_final.odb CHECK_SDC=$(FLOW_SDC) CHECK_SPEF=$(RESULTS)/6_final.spef \
	  CHECK_REPORT=$(abspath $(FORECAST_DIR))/$(corner).txt \
	  $(LAYOUT_EXE) -threads 1 -exit scripts/eco_by_class.tcl > $(FORECAST_DIR)/$(corner).log 2>&1 \
	  || { tail -20 $(FORECAST_DIR)/$(corner).log; exit 1; };)
	$(call eco_join,$(foreach corner,$(VIEW_CORNERS),$(FORECAST_DIR)/$(corner).txt),$(FORECAST_DIR)/eco_forecast.txt)

eco-forecast-test:
	mkdir -p $(BUILD)/eco_forecast_test
	$(call eco_join,$(ECO_BAD)/slow.txt $(ECO_BAD)/typ.txt $(ECO_BAD)/fast.txt,$(BUILD)/eco_forecast_test/summary.txt)
	grep -E "^SRAM inputs +1 +1 " $(BUILD)/eco_forecast_test/summary.txt
	python3 scripts/check_route.py --expect-failure --def tests/cases/route_bad/final.def \
	  --clocks tests/cases/route_bad/clocks.txt --forecast $(BUILD)/eco_forecast_test/summary.txt \
	  > $(BUILD)/eco_forecast_test/check_route.log
	grep "FAIL: the ECO forecast is 2.50% of instances, not under 2%" $(BUILD)/eco_forecast_test/check_route.log
	! $(call eco_join,$(ECO_BAD)/slow.txt $(ECO_BAD)/cut_short.txt,$(BUILD)/eco_forecast_test/cut.txt) \
	  > $(BUILD)/eco_forecast_test/cut_short.log
	grep "cut_short.txt is cut short" $(BUILD)/eco_forecast_test/cut_short.log
	@echo "eco-forecast-test: the joined forecast failed check-route and the cut report was refused"

.PHONY: eco-forecast eco-forecast-test

# The ECO's cells, filler left out, must still fit the frozen outline.
outline-eco: $(ECO_GDS)
	python3 scripts/derive_outline.py --def $(ECO_FINAL)/$(TOP).def --config flow/config.mk

# Clock arrivals are read in a session of each corner, as sign-off times them.
CHECK_DIR := $(LAYOUT_DIR)/checks

# $(1) the flow's results and reports, $(2) the final folder, $(3) the check
# folder, $(4) the environment of the revision, $(5) the ECO forecast
define check_route
	rm -rf $(3)
	mkdir -p $(3)
	$(foreach corner,$(VIEW_CORNERS),$(4) CHECK_CORNER=$(corner) CHECK_LIBS="$(call view_libs,$(corner))" \
	  CHECK_DB=$(1)/6_final.odb CHECK_SDC=$(FLOW_SDC) CHECK_SPEF=$(1)/6_final.spef \
	  CHECK_REPORT=$(abspath $(3))/clocks_$(corner).txt \
	  $(LAYOUT_EXE) -threads 1 -exit scripts/clock_report.tcl > $(3)/clocks_$(corner).log 2>&1 \
	  || { tail -20 $(3)/clocks_$(corner).log; exit 1; };)
	python3 scripts/check_route.py --def $(2)/$(TOP).def --forecast $(5) \
	  --clocks $(foreach corner,$(VIEW_CORNERS),$(3)/clocks_$(corner).txt)
endef

check-route: $(FINAL_GDS) eco-forecast
	$(call check_route,$(RESULTS),$(FINAL_DIR),$(CHECK_DIR),,$(FORECAST_DIR)/eco_forecast.txt)

check-route-eco: $(ECO_GDS)
	$(call check_route,$(ECO_RESULTS),$(ECO_FINAL),$(ECO_DIR)/checks,REVISION=eco,$(ECO_REPORTS)/6_final_eco_forecast.txt)

check-route-test:
	python3 scripts/check_route.py --expect-failure --def tests/cases/route_bad/final.def \
	  --clocks tests/cases/route_bad/clocks.txt --forecast tests/cases/route_bad/eco_forecast.txt

# PORT DISTANCES
# Each port against the registers that it meets first or last, timed in a
# session of the slow corner. The final layout has its extracted parasitics,
# a placed DEF only wires estimated from the placement. The -test target moves
# the register behind cfg_wdata[27] to the far east end of a
# copy of the placed DEF, which must then be the worst of its group.
PORT_DISTANCE  ?= 250     # um, pin to register
PORT_WIRE      ?= 0.25    # ns, net delays along the path
PORT_BROADCAST := clk clk_cfg rst_n rst_cfg_n test_mode scan_en
# The AXI4 read-data valid and write-data ready load the skid registers of the
# whole 128-bit bus, which lie along its pins across the south opening, so they
# are judged on wire delay alone.
PORT_BUS_ENABLE := fs_rvalid fs_wready
PORT_DIR       := $(LAYOUT_DIR)/port_distance
PORT_TEST_CELL := port.pin_write_data[27]$$_DFF_P_
SLOW_CORNER    := slow_1p08V_125C
PLACED_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# The arguments are the layout's settings, the report's name and the log.
port_session = $(1) CHECK_LIBS="$(call view_libs,$(SLOW_CORNER))" CHECK_SDC=$(FLOW_SDC) \
  PORT_BROADCAST="$(PORT_BROADCAST)" CHECK_REPORT=$(abspath $(2)) \
  $(LAYOUT_EXE) -threads 1 -exit scripts/port_distance.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
routed_layout = CHECK_DB=$(RESULTS)/6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef
placed_layout = CHECK_DEF=$(abspath $(1)) CHECK_LEFS="$(PLACED_LEFS)" CHECK_RC=$(PLATFORM_DIR)/setRC.tcl
port_judge = python3 scripts/port_distance.py --distance $(strip $(PORT_DISTANCE)) --wire $(strip $(PORT_WIRE)) \
  --bus-enable $(PORT_BUS_ENABLE) --report $(1) --table $(basename $(1))_ports.txt

port-distance: $(FINAL_GDS)
	mkdir -p $(PORT_DIR)
	$(call port_session,$(call routed_layout),$(PORT_DIR)/routed.txt,$(PORT_DIR)/routed.log)
	$(call port_judge,$(PORT_DIR)/routed.txt)

port-distance-eco: $(ECO_GDS)
	mkdir -p $(ECO_DIR)/port_distance
	$(call port_session,REVISION=eco CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef,$(ECO_DIR)/port_distance/routed.txt,$(ECO_DIR)/port_distance/routed.log)
	$(call port_judge,$(ECO_DIR)/port_distance/routed.txt)

port-distance-placed: $(PLACED_DEF)
	mkdir -p $(PORT_DIR)
	$(call port_session,$(call placed_layout,$(PLACED_DEF)),$(PORT_DIR)/placed.txt,$(PORT_DIR)/placed.log)
	$(call port_judge,$(PORT_DIR)/placed.txt)

port-distance-test: $(PLACED_DEF)
	mkdir -p $(PORT_DIR)
	python3 tests/layout/move_cell.py $(PLACED_DEF) $(PORT_DIR)/moved.def '$(PORT_TEST_CELL)' 4300 1000
	$(call port_session,$(call placed_layout,$(PORT_DIR)/moved.def),$(PORT_DIR)/moved.txt,$(PORT_DIR)/moved.log)
	! $(call port_judge,$(PORT_DIR)/moved.txt) > $(PORT_DIR)/moved_judge.log
	grep -F 'group cfg_: cfg_wdata[27] reaches $(PORT_TEST_CELL)/D at' $(PORT_DIR)/moved_judge.log
	@echo "port-distance-test: the moved register was found"

.PHONY: port-distance port-distance-eco port-distance-placed port-distance-test

# CURRENT DENSITY
# The currents of the sign-off's IR analysis against the process
# specification's ratings. Give SIGNOFF_IR the ir folder of another sign-off
# run to check that one. The -test target scales the largest rail segment and
# via array of a copy over the rating, and breaks a line of another copy.
SIGNOFF_IR  ?= $(BUILD)/signoff/full/ir
CURRENT_DEF ?= $(FINAL_DIR)/$(TOP).def
CURRENT_DIR := $(LAYOUT_DIR)/current_density
current_check = python3 scripts/current_density.py --ir $(1) --def $(CURRENT_DEF) \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

current-density:
	$(call current_check,$(SIGNOFF_IR))

current-density-eco:
	$(MAKE) --no-print-directory current-density SIGNOFF_IR=$(BUILD)/signoff/eco/ir CURRENT_DEF=$(ECO_FINAL)/$(TOP).def

current-density-test:
	rm -rf $(CURRENT_DIR)
	python3 tests/layout/scale_current.py $(SIGNOFF_IR) $(CURRENT_DIR)/scaled --scale Metal1 Metal1 10 --scale Metal2 Metal3 100
	! $(call current_check,$(CURRENT_DIR)/scaled) > $(CURRENT_DIR)/scaled.log
	grep "FAIL: VDD Metal1 rail carries" $(CURRENT_DIR)/scaled.log
	grep "FAIL: VDD Via2 via2_3_[0-9_]* carries" $(CURRENT_DIR)/scaled.log
	python3 tests/layout/scale_current.py $(SIGNOFF_IR) $(CURRENT_DIR)/broken --break-line
	! $(call current_check,$(CURRENT_DIR)/broken) > $(CURRENT_DIR)/broken.log
	grep "FAIL: currents could not be read: .*VSS.current.csv line [0-9]* unparsed" $(CURRENT_DIR)/broken.log
	@echo "current-density-test: the scaled rail and via and the broken line were all found"

.PHONY: current-density current-density-eco current-density-test

# SCAN AND RESET SIMULATION
# The shift runs on the final netlist, the reset check on the synthesized and
# the final one. A -test target passes only where its check fails on a broken
# copy of the netlist with the message of that fault, so a crash never passes.
SIM_DIR        := $(BUILD)/simcheck
FINAL_NETLIST  := $(FINAL_DIR)/$(TOP).v
RESET_OFF_PORT := fs_arvalid
scan_flops      = +scan_flops=$$(grep -c '^ *sg13g2_sdf' $(FINAL_NETLIST))

scan-check: $(FINAL_GDS)
	mkdir -p $(SIM_DIR)
	$(call NETLIST_SIM,scan_shift_tb,$(FINAL_NETLIST),$(SIM_DIR)/scan.log,$(scan_flops))

scan-check-test: $(FINAL_GDS)
	mkdir -p $(SIM_DIR)
	python3 tests/scan/break_netlist.py cut-chain $(FINAL_NETLIST) $(SIM_DIR)/cut_chain.v
	! $(call NETLIST_SIM,scan_shift_tb,$(SIM_DIR)/cut_chain.v,$(SIM_DIR)/scan_cut_chain.log,$(scan_flops)) > /dev/null
	grep -q "no length found" $(SIM_DIR)/scan_cut_chain.log
	python3 tests/scan/break_netlist.py skip-flop $(FINAL_NETLIST) $(SIM_DIR)/skip_flop.v
	! $(call NETLIST_SIM,scan_shift_tb,$(SIM_DIR)/skip_flop.v,$(SIM_DIR)/scan_skip_flop.log,$(scan_flops)) > /dev/null
	grep -q "chains hold" $(SIM_DIR)/scan_skip_flop.log
	@echo "scan-check-test: the cut chain and the skipped flop were both found"

reset-x-check: $(SYNTH_DIR)/$(TOP).v $(FINAL_GDS)
	mkdir -p $(SIM_DIR)
	$(call NETLIST_SIM,reset_x_tb,$(SYNTH_DIR)/$(TOP).v,$(SIM_DIR)/reset_synth.log)
	$(call NETLIST_SIM,reset_x_tb,$(FINAL_NETLIST),$(SIM_DIR)/reset_final.log)

reset-x-check-test: $(SYNTH_DIR)/$(TOP).v $(FINAL_GDS)
	mkdir -p $(SIM_DIR)
	python3 tests/scan/break_netlist.py reset-off --port $(RESET_OFF_PORT) $(SYNTH_DIR)/$(TOP).v $(SIM_DIR)/reset_off_synth.v
	! $(call NETLIST_SIM,reset_x_tb,$(SIM_DIR)/reset_off_synth.v,$(SIM_DIR)/reset_off_synth.log) > /dev/null
	grep -q "$(RESET_OFF_PORT) is x" $(SIM_DIR)/reset_off_synth.log
	python3 tests/scan/break_netlist.py reset-off --port $(RESET_OFF_PORT) $(FINAL_NETLIST) $(SIM_DIR)/reset_off_final.v
	! $(call NETLIST_SIM,reset_x_tb,$(SIM_DIR)/reset_off_final.v,$(SIM_DIR)/reset_off_final.log) > /dev/null
	grep -q "$(RESET_OFF_PORT) is x" $(SIM_DIR)/reset_off_final.log
	@echo "reset-x-check-test: $(RESET_OFF_PORT) without reset was found in both netlists"

# The ECO's final netlist must shift through as many flops as the base's,
# since the ECO adds no register.
ECO_NETLIST := $(ECO_FINAL)/$(TOP).v

scan-check-eco: $(ECO_GDS)
	mkdir -p $(SIM_DIR)/eco
	$(call NETLIST_SIM,scan_shift_tb,$(ECO_NETLIST),$(SIM_DIR)/eco/scan.log,$(scan_flops))

reset-x-check-eco: $(ECO_GDS)
	mkdir -p $(SIM_DIR)/eco
	$(call NETLIST_SIM,reset_x_tb,$(ECO_NETLIST),$(SIM_DIR)/eco/reset_final.log)

.PHONY: scan-check scan-check-test reset-x-check reset-x-check-test scan-check-eco reset-x-check-eco

# CI
ci-flow: released-check released-check-test synth place equivalence signoff-early check-layout check-layout-test outline \
  outline-test check-route-test eco-forecast-test port-distance-test eco-changes-test
	@echo "ci-flow: 14 passed, 0 failed"

# FUNCTION
# The model's tests, then the testbench on the RTL with its coverage and mutants.
BENCH_THREADS ?= 8

model-test:
	python3 -m pytest -q tests/test_model.py tests/test_memory_test_model.py tests/test_check_summary.py

bench:
	signoff run -j $(BENCH_THREADS) signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# The functional ECO's design file and bench, and its test-mode bench with the
# run that must fail on a wrapper that enables its macro in test mode.
bench-feco: feco-bench-test-mode feco-bench-test-mode-test
	signoff run -j $(BENCH_THREADS) signoff/$(TOP)_feco.toml --only design,bench --out $(BUILD)/signoff_bench_feco

# The routed layout and the checks that read it: the scan shift and the reset
# check on its netlist, the clock and hold-buffer figures, the port distances,
# the frozen netlist's checksums, the timing model, the abstract and the
# logic around the memories, each with the target
# that must fail on a broken input.
ci-layout: final scan-check scan-check-test reset-x-check reset-x-check-test check-route port-distance \
  freeze-check freeze-check-test views model-check model-check-test abstract-check abstract-check-test \
  memory-cones memory-cones-test
	@echo "ci-layout: 16 passed, 0 failed"

# The groups run in three lanes side by side, which share no build folder:
# the benches through the sign-off with the memory BIST derivative's checks,
# the base revision's layout with the low-power derivative's checks, and the
# mutant proofs and runs. Each group runs in a make of its own and prints its
# time, so that the CI log shows where the time goes. The lanes take about 6,
# 8 and 3 threads of the machine's 15. In the first three-lane run, on a
# machine loaded by two sign-offs, the groups took 16 (model-test), 565
# (bench), 135 (bench-feco), 565 (ci-bist), 290 (ci-flow), 400 (ci-layout),
# 651 (ci-lp) and 1,116 s (ci-mutants), with ci-lp then in the mutant lane.
# The free-cycle runs of the memory BIST derivative (ci-bist-free-cycle, about
# 30 s) go in the layout lane, which ended first in the release 1.3 run.
CI_LANE_BENCH  = model-test bench bench-feco ci-bist ci-spare ci-port-rules
CI_LANE_LAYOUT = ci-flow ci-layout ci-lp ci-bist-free-cycle ci-meco
CI_LANE_OWN    = ci-mutants

# The port-rule runs on every revision's RTL, and on the RTL before the
# mends, where each defect run must fail.
ci-port-rules: port-rules port-rules-before
	@echo "ci-port-rules: 2 passed, 0 failed"

ci_lane = for group in $(1); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j 1 $$group $(2) > $(BUILD)/ci_$$group.log 2>&1; status=$$?; \
	  cat $(BUILD)/ci_$$group.log; \
	  if [ $$status -ne 0 ]; then echo "make test: $$group failed after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
	  echo "make test: $$group took $$(( $$(date +%s) - start )) s"; \
	done

ci-lane-bench:
	@mkdir -p $(BUILD) && $(call ci_lane,$(CI_LANE_BENCH),BENCH_THREADS=6)

ci-lane-layout:
	@mkdir -p $(BUILD) && $(call ci_lane,$(CI_LANE_LAYOUT),)

ci-lane-own:
	@mkdir -p $(BUILD) && $(call ci_lane,$(CI_LANE_OWN),BENCH_THREADS=3)

test:
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 3 ci-lane-bench ci-lane-layout ci-lane-own; status=$$?; \
	  echo "make test: status $$status after $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: ci-lane-bench ci-lane-layout ci-lane-own signoff-lane-bist

# MUTANT PROOFS
# Each patch in tests/mutants puts one surviving mutant of the sign-off's draw
# into a copy of the RTL, and the unit is proved equal to the original at its
# ports. The tracker needs no assumption and goes to the equivalence check,
# once against the original and once against its own RTL. The register port
# and the map are equal only under rules of their inputs, which the
# equivalence check can't take, so sby proves them with the rules as
# assumptions (abc pdr, unbounded); the buffer in front of the map is proved
# to keep the rule that the map's proof assumes of it. A proof that ends
# undecided or in its time limit fails. mutant-proofs-test runs each proof on
# a patch that is a real fault and passes only where that proof fails with
# the expected message.
MUTANT_SET   ?= proof
MUTANT_DIR    = $(shell readlink -f $(BUILD))/mutants/$(MUTANT_SET)
MUTANT_TESTS := tests/mutants

TRACKER_PATCH ?= $(MUTANT_TESTS)/tracker_free_slot.patch
PORT_PATCH    ?= $(MUTANT_TESTS)/port_held_address.patch
MAP_PATCH     ?= $(MUTANT_TESTS)/map_mark_index.patch
BUFFER_PATCH  ?=

TRACKER_FILES = rtl/slice_tracker.sv rtl/clock_gate.sv
PORT_FILES    = rtl/register_port.sv rtl/sync_2ff.sv
MAP_FILES     = rtl/propagation_map.sv
BUFFER_FILES  = rtl/pipeline_register.sv

# Arguments: the work folder, the patch and the files. Without a patch the
# copy in mutant/ is the original; the buffer and the mark runs are patched
# only in their failing runs.
mutant_copy = rm -rf $(1) && mkdir -p $(1)/original $(1)/mutant && \
  cp --parents $(3) $(1)/original/ && cp --parents $(3) $(1)/mutant/ \
  $(if $(2),&& patch --quiet --fuzz=0 -p1 -d $(1)/mutant < $(2))

# The mutated module is renamed, so that sby reads both copies side by side.
mutant_rename = sed -i 's/^module $(2) (/module $(2)_mutant (/' $(1)/mutant/rtl/$(2).sv

# Arguments: the work folder and the job's name.
mutant_sby = cd $(1) && sby -j $(MUTANT_THREADS) -f $(2).sby > $(2).out 2>&1; \
  status=$$?; grep -E 'summary: (engine|Elapsed clock)|failed assertion|DONE' $(2).out | cut -c 14-; exit $$status

mutant-proofs: mutant-tracker mutant-port mutant-map mutant-buffer mutant-map-window mutant-map-macro
	@echo "mutant-proofs: 6 passed, 0 failed"

mutant-tracker:
	$(call mutant_copy,$(MUTANT_DIR)/tracker,$(TRACKER_PATCH),$(TRACKER_FILES))
	mkdir -p $(MUTANT_DIR)/tracker/net
	$(call MUTANT_SYNTH,slice_tracker,$(MUTANT_DIR)/tracker,$(TRACKER_FILES))
	$(call MUTANT_REFERENCE,slice_tracker,$(MUTANT_DIR)/tracker,$(TRACKER_FILES),mutant)
	$(call MUTANT_REFERENCE,slice_tracker,$(MUTANT_DIR)/tracker,$(TRACKER_FILES),original)
	$(call MUTANT_JOB,slice_tracker,$(MUTANT_DIR)/tracker,mutant)
	$(call MUTANT_JOB,slice_tracker,$(MUTANT_DIR)/tracker,original)
	$(call MUTANT_EQUIV,$(MUTANT_DIR)/tracker,mutant)
	$(call MUTANT_EQUIV,$(MUTANT_DIR)/tracker,original)

mutant-port:
	$(call mutant_copy,$(MUTANT_DIR)/port,$(PORT_PATCH),$(PORT_FILES))
	$(call mutant_rename,$(MUTANT_DIR)/port,register_port)
	cp $(MUTANT_TESTS)/register_port.sby $(MUTANT_TESTS)/register_port_proof.sv $(MUTANT_DIR)/port/
	$(call mutant_sby,$(MUTANT_DIR)/port,register_port)

mutant-map:
	$(call mutant_copy,$(MUTANT_DIR)/map,$(MAP_PATCH),$(MAP_FILES))
	$(call mutant_rename,$(MUTANT_DIR)/map,propagation_map)
	cp $(MUTANT_TESTS)/propagation_map.sby $(MUTANT_TESTS)/propagation_map_proof.sv $(MUTANT_TESTS)/stand_ins.v $(MUTANT_DIR)/map/
	$(call mutant_sby,$(MUTANT_DIR)/map,propagation_map)

mutant-buffer:
	$(call mutant_copy,$(MUTANT_DIR)/buffer,$(BUFFER_PATCH),$(BUFFER_FILES))
	cp $(MUTANT_TESTS)/pipeline_register.sby $(MUTANT_TESTS)/pipeline_register_proof.sv $(MUTANT_DIR)/buffer/
	$(call mutant_sby,$(MUTANT_DIR)/buffer,pipeline_register)

# The map's fetch registers (mutant 100) need no rule of the inputs, so the
# map's proof runs without its mark rules and with scan_en free. The draw
# names fetch_macro, which is also proved loaded alone in every cycle.
WINDOW_PATCH ?= $(MUTANT_TESTS)/map_window.patch

mutant-map-window:
	$(call mutant_copy,$(MUTANT_DIR)/map_window,$(WINDOW_PATCH),$(MAP_FILES))
	$(call mutant_rename,$(MUTANT_DIR)/map_window,propagation_map)
	cp $(MUTANT_TESTS)/map_window.sby $(MUTANT_TESTS)/propagation_map_proof.sv $(MUTANT_TESTS)/stand_ins.v $(MUTANT_DIR)/map_window/
	$(call mutant_sby,$(MUTANT_DIR)/map_window,map_window)

mutant-map-macro:
	$(MAKE) --no-print-directory mutant-map-window MUTANT_SET=macro_only WINDOW_PATCH=$(MUTANT_TESTS)/map_window_macro.patch

FAULT = $(MAKE) --no-print-directory MUTANT_SET=fault
FAULT_DIR = $(shell readlink -f $(BUILD))/mutants/fault

mutant-proofs-test:
	! $(FAULT) mutant-tracker TRACKER_PATCH=$(MUTANT_TESTS)/tracker_free_slot_fault.patch
	grep -qF '$(MUTANT_NOT_EQUAL)' $(call mutant_equiv_out,$(FAULT_DIR)/tracker,original)
	! $(FAULT) mutant-port PORT_PATCH=$(MUTANT_TESTS)/port_held_address_fault.patch
	grep -q 'failed assertion register_port_proof.address_equal' $(FAULT_DIR)/port/register_port.out
	! $(FAULT) mutant-map MAP_PATCH=$(MUTANT_TESTS)/map_mark_index_fault.patch
	grep -q 'failed assertion propagation_map_proof' $(FAULT_DIR)/map/propagation_map.out
	! $(FAULT) mutant-buffer BUFFER_PATCH=$(MUTANT_TESTS)/pipeline_register_fault.patch
	grep -q 'failed assertion pipeline_register_proof.word_held' $(FAULT_DIR)/buffer/pipeline_register.out
	$(MAKE) --no-print-directory mutant-map-window-test
	@echo "mutant-proofs-test: each of the 5 proofs failed on its fault"

# The fault loads the fetch registers a cycle early, from the window of the
# entry before.
mutant-map-window-test:
	! $(FAULT) mutant-map-window WINDOW_PATCH=$(MUTANT_TESTS)/map_window_fault.patch
	grep -q 'failed assertion propagation_map_proof' $(FAULT_DIR)/map_window/map_window.out
	@echo "mutant-map-window-test: the proof failed on the early fetch registers"

# PENDING RUNS
# tb/pending lists the runs of the locked testbenches that encode a rule the
# RTL no longer has, in rows such as slice_conceal*:bench:run/test=tracker_limits*
# (* matches any text). A run is named as the sign-off names it, by its
# plusargs without '+' and joined by commas. The targets that loop over the
# benches' plusargs still make a listed run and apply every other check to
# it, but take the bench's own BENCH FAIL there. A listed run that passes
# fails the target, because its row must then be removed. Only the part of a
# row after ":bench:run/" is read, so a row holds in every revision's targets.
PENDING_FILE      ?= tb/pending
PENDING_BENCH_RUNS = $(if $(wildcard $(PENDING_FILE)),$(shell sed -n 's|^[^ ]*:bench:run/\([^ ]*\).*|\1|p' $(PENDING_FILE)))

# $(1) the plusargs. Globbing is turned off, so that a row's * stays a pattern.
pending_run = ( set -f; name=$$(echo $(1) | tr -d '+' | tr ' ' ','); \
  for pattern in $(PENDING_BENCH_RUNS); do case $$name in $$pattern) exit 0;; esac; done; exit 1 )

# A listed run must still end on the bench's own verdict with status 0, and a
# failed assertion or a simulator error fails it as before.
pending_verdict = [ $(2) -eq 0 ] && grep -v '^- ' $(1) | tail -n 1 | grep -q '^BENCH FAIL ' \
  && ! grep -q -i -E 'assertion failed|%Error|$(SIM_ERROR_LINE)' $(1)

# $(1) the log, $(2) the status, $(3) the plusargs, $(4) the verdict of a run
# that no row lists, bench_verdict where empty
listed_verdict = if $(call pending_run,$(3)); then \
    if $(call pending_verdict,$(1),$(2)); then echo "$(3): BENCH FAIL, listed in $(PENDING_FILE) ($$(basename $(1)))"; \
    elif $(call bench_verdict,$(1),$(2)); then echo "$(3): passed, but listed in $(PENDING_FILE): remove its row"; false; \
    else false; fi; \
  else $(or $(4),$(call bench_verdict,$(1),$(2))); fi

# A run of a test that the bench does not know fails on the bench alone. On
# both copies of lp-port-compare it must be accepted under a row that lists
# it and fail the target without one, and a row that lists a passing run
# must fail the target with the request to remove the row.
PENDING_TEST_DIR = $(shell readlink -f $(BUILD))/pending_test
PENDING_TEST     = $(MAKE) --no-print-directory lp-port-compare TEST_MODE_RUNS=

pending-runs-test:
	rm -rf $(PENDING_TEST_DIR) && mkdir -p $(PENDING_TEST_DIR)
	echo 'slice_conceal*:bench:run/test=no_such_test*  No bench has this test.' > $(PENDING_TEST_DIR)/listed
	echo 'slice_conceal*:bench:run/test=core_reset  This run passes.' > $(PENDING_TEST_DIR)/passing
	: > $(PENDING_TEST_DIR)/empty
	$(PENDING_TEST) LP_COMPARE=$(PENDING_TEST_DIR)/listed.runs PENDING_FILE=$(PENDING_TEST_DIR)/listed \
	  BENCH_PLUSARGS='echo +test=no_such_test +seed=1' > $(PENDING_TEST_DIR)/listed.out 2>&1
	grep -q -F '+test=no_such_test +seed=1: BENCH FAIL, listed in $(PENDING_TEST_DIR)/listed (test_no_such_test,seed_1.lp.log)' $(PENDING_TEST_DIR)/listed.out
	! $(PENDING_TEST) LP_COMPARE=$(PENDING_TEST_DIR)/empty.runs PENDING_FILE=$(PENDING_TEST_DIR)/empty \
	  BENCH_PLUSARGS='echo +test=no_such_test +seed=1' > $(PENDING_TEST_DIR)/empty.out 2>&1
	grep -q -F '+test=no_such_test +seed=1 failed on the eco RTL' $(PENDING_TEST_DIR)/empty.out
	! $(PENDING_TEST) LP_COMPARE=$(PENDING_TEST_DIR)/passing.runs PENDING_FILE=$(PENDING_TEST_DIR)/passing \
	  BENCH_PLUSARGS='echo +test=core_reset' > $(PENDING_TEST_DIR)/passing.out 2>&1
	grep -q -F '+test=core_reset: passed, but listed in $(PENDING_TEST_DIR)/passing: remove its row' $(PENDING_TEST_DIR)/passing.out
	@echo "pending-runs-test: the listed failure was accepted, the same run failed without its row, and a listed run that passed failed the target"

.PHONY: pending-runs-test

# MUTANT RUNS
# Simulations behind the record of the mutants, on copies of the RTL.
# - The map's proof assumes that the datapath never waits for the map to take a
#   mark. Every sign-off run of the testbench is repeated with a monitor that
#   fails on such a wait.
# - The extrapolator's mutant is not equal to the original at the ports. Every
#   sign-off run and the run queue_timing are made on both copies with a trace
#   of the outputs, and the target fails unless some traces differ while every
#   run passes.
RUNS_DIR        = $(shell readlink -f $(BUILD))/mutant_runs
MARK_PATCH     ?=
TIMING_PATCH   ?= $(MUTANT_TESTS)/extrapolator_in_flight.patch
BENCH_PLUSARGS  = python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]'
CLK_PERIOD      = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

mutant-runs: mutant-marks mutant-timing
	@echo "mutant-runs: 2 passed, 0 failed"

mutant-marks:
	$(call mutant_copy,$(RUNS_DIR)/marks,$(MARK_PATCH),$(RTL_FILES))
	@$(BENCH_PLUSARGS) | while read -r args; do \
	  log=$(RUNS_DIR)/marks/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
	  $(call RTL_SIM,$(RUNS_DIR)/marks/mutant,$(MUTANT_TESTS)/mark_monitor.sv,$$log,$$args +period_ns=$(CLK_PERIOD)); \
	  status=$$?; \
	  grep -v '^mark monitor:' $$log > $$log.bench; \
	  if ! $(call listed_verdict,$$log.bench,$$status,$$args,[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log) || \
	    ! grep -q 'mark monitor: [0-9]* marks taken, 0 cycles of waiting' $$log; then \
	    grep -m 3 -i -E 'mark waited|bench fail|error' $$log; echo "mutant-marks: $$args failed (status $$status)"; exit 1; fi; \
	  echo "$$args: $$(grep -o 'mark monitor: .*' $$log)"; \
	done

mutant-timing:
	$(call mutant_copy,$(RUNS_DIR)/timing,$(TIMING_PATCH),$(RTL_FILES))
	@{ $(BENCH_PLUSARGS); echo +test=queue_timing; } | { differing=0; listed=0; while read -r args; do \
	  name=$(RUNS_DIR)/timing/$$(echo $$args | tr -d '+' | tr ' =' ',_'); \
	  if $(call pending_run,$$args); then listed=$$((listed + 1)); fi; \
	  for copy in original mutant; do \
	    $(call RTL_SIM,$(RUNS_DIR)/timing/$$copy,$(MUTANT_TESTS)/port_trace.sv,$$name.$$copy.log,$$args +period_ns=$(CLK_PERIOD) +trace=$$name.$$copy.txt); \
	    status=$$?; \
	    $(call listed_verdict,$$name.$$copy.log,$$status,$$args,grep -qx 'BENCH PASS' $$name.$$copy.log && ! grep -q 'BENCH FAIL' $$name.$$copy.log) \
	      || { echo "mutant-timing: $$args failed on the $$copy copy"; exit 1; }; \
	  done; \
	  if python3 $(MUTANT_TESTS)/compare_traces.py $$name.original.txt $$name.mutant.txt > $$name.compare; then \
	    differing=$$((differing + 1)); echo "$$args: $$(cat $$name.compare)"; \
	  elif [ $$? -ne 3 ]; then cat $$name.compare; exit 1; fi; \
	done; \
	if [ $$differing -eq 0 ]; then echo "mutant-timing: no port difference in any run"; exit 1; fi; \
	note=; [ $$listed -eq 0 ] || note=" but the $$listed listed in $(PENDING_FILE), which failed on the bench alone"; \
	echo "mutant-timing: the ports differ in $$differing runs, and every run passed on both copies$$note"; }

mutant-runs-test:
	mkdir -p $(RUNS_DIR)
	! $(MAKE) --no-print-directory mutant-marks RUNS_DIR=$(RUNS_DIR)/fault MARK_PATCH=$(MUTANT_TESTS)/map_mark_ready_fault.patch > $(RUNS_DIR)/fault_marks.out 2>&1
	grep -q 'a mark waited for the map' $(RUNS_DIR)/fault_marks.out
	! $(MAKE) --no-print-directory mutant-timing RUNS_DIR=$(RUNS_DIR)/fault TIMING_PATCH= > $(RUNS_DIR)/fault_timing.out 2>&1
	grep -q 'no port difference in any run' $(RUNS_DIR)/fault_timing.out
	@echo "mutant-runs-test: the monitor found the waits and equal copies showed no difference"

# TRACKER'S KEPT START PULSES
# Mutant 99 of the base draw and 101 of the low-power one invert !started in
# keep_pulse. Before the first picture opens they keep only a pulse 1 to 11
# tags ahead of tag 0, so the port-rule run pulse_before_first, whose first
# picture 13 takes a pulse sent before any token, must pass on the original
# and fail on the mutant. It is run on copies of the files of design.json
# and lp/design.json. A run without a verdict fails the target either way.
KEEP_PULSE_PATCH    ?= $(MUTANT_TESTS)/tracker_keep_pulse.patch
LP_KEEP_PULSE_PATCH ?= $(MUTANT_TESTS)/lp_tracker_keep_pulse.patch
KEEP_PULSE_RUN      := pulse_before_first
KEEP_PULSE_DIR       = $(RUNS_DIR)/keep_pulse

# $(1) the copy, $(2) its design file, $(3) the run if it must pass, $(4) if it must fail
keep_pulse_run = { ( $(call port_rules_runs,$(1),$(2),$(1)_runs,$(3),$(4)) ); status=$$?; \
  grep -h '^first picture 13' $(1)_runs/$(KEEP_PULSE_RUN).log | sed 's/^/  /'; [ $$status -eq 0 ]; }

mutant-keep-pulse:
	$(call mutant_copy,$(KEEP_PULSE_DIR)/base,$(KEEP_PULSE_PATCH),design.json $(RTL_FILES))
	$(call mutant_copy,$(KEEP_PULSE_DIR)/lp,$(LP_KEEP_PULSE_PATCH),lp/design.json $(LP_RTL_FILES))
	@wrong=0; \
	echo "design.json, original"; $(call keep_pulse_run,$(KEEP_PULSE_DIR)/base/original,design.json,$(KEEP_PULSE_RUN),) || wrong=$$((wrong + 1)); \
	echo "design.json, mutant"; $(call keep_pulse_run,$(KEEP_PULSE_DIR)/base/mutant,design.json,,$(KEEP_PULSE_RUN)) || wrong=$$((wrong + 1)); \
	echo "lp/design.json, original"; $(call keep_pulse_run,$(KEEP_PULSE_DIR)/lp/original,lp/design.json,$(KEEP_PULSE_RUN),) || wrong=$$((wrong + 1)); \
	echo "lp/design.json, mutant"; $(call keep_pulse_run,$(KEEP_PULSE_DIR)/lp/mutant,lp/design.json,,$(KEEP_PULSE_RUN)) || wrong=$$((wrong + 1)); \
	[ $$wrong -eq 0 ] || { echo "mutant-keep-pulse: $$wrong of 4 runs ended otherwise than they must"; exit 1; }; \
	echo "mutant-keep-pulse: $(KEEP_PULSE_RUN) passed on both originals and failed on both mutants"

# Copies without the mutant must pass, so the target must fail on them.
mutant-keep-pulse-test:
	mkdir -p $(RUNS_DIR)
	! $(MAKE) --no-print-directory mutant-keep-pulse RUNS_DIR=$(RUNS_DIR)/fault KEEP_PULSE_PATCH= LP_KEEP_PULSE_PATCH= \
	  > $(RUNS_DIR)/fault_keep_pulse.out 2>&1
	grep -q 'mutant-keep-pulse: 2 of 4 runs ended otherwise' $(RUNS_DIR)/fault_keep_pulse.out
	@echo "mutant-keep-pulse-test: copies without the mutant were not taken for caught mutants"

ci-mutants: mutant-proofs mutant-proofs-test mutant-runs mutant-runs-test mutant-keep-pulse mutant-keep-pulse-test \
  pending-runs-test feco-mutants
	@echo "ci-mutants: 8 passed, 0 failed"

.PHONY: mutant-proofs mutant-tracker mutant-port mutant-map mutant-buffer mutant-map-window mutant-map-macro
.PHONY: mutant-proofs-test mutant-map-window-test
.PHONY: mutant-runs mutant-marks mutant-timing mutant-runs-test mutant-keep-pulse mutant-keep-pulse-test ci-mutants

# PICTURES
PICTURE_RUN = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
  openroad -no_init -exit scripts/layout_pictures.tcl > $(LAYOUT_DIR)/pictures.log 2>&1

pictures: $(FINAL_GDS)
	PICTURE_GRID=1 PICTURE_DEF=$(RESULTS)/2_floorplan.odb.def PICTURE_PNG=$(abspath runs/floorplan.png) $(PICTURE_RUN)
	PICTURE_GRID=0 PICTURE_DEF=$(RESULTS)/3_5_place_dp.def PICTURE_PNG=$(abspath runs/placement.png) $(PICTURE_RUN)
	PICTURE_GRID=0 PICTURE_PIXELS=600 PICTURE_DEF=$(RESULTS)/3_5_place_dp.def PICTURE_PNG=$(abspath runs/placement_small.png) $(PICTURE_RUN)
	PICTURE_GRID=1 PICTURE_DEF=$(abspath $(FINAL_DIR))/$(TOP).def PICTURE_PNG=$(abspath runs/layout.png) $(PICTURE_RUN)
	PICTURE_GRID=1 PICTURE_PIXELS=600 PICTURE_DEF=$(abspath $(FINAL_DIR))/$(TOP).def PICTURE_PNG=$(abspath runs/layout_small.png) $(PICTURE_RUN)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMP_DIR) $(EQUIV_DIR) $(VIEWS_DIR) $(BUILD)/signoff_early $(BUILD)/mutants $(BUILD)/mutant_runs \
	  $(ECO_DIR) $(ECO_VIEWS_DIR)

# FUNCTIONAL ECO REVISION
# The memories held off in test mode, made on the ECO revision's routed
# database. Its RTL and bench list are in eco/, its layout scripts in
# flow/feco.
include eco/layout.mk
include eco/simulation.mk
include eco/mutants.mk
include tools/feco.mk
include eco/proofs.mk

FORCE:

.PHONY: eco views-eco eco-changes eco-changes-test signoff-eco outline-eco check-route-eco
.PHONY: bench-feco synth place route final views signoff equivalence signoff-early check-layout check-layout-test outline outline-test check-route check-route-test ci-flow ci-layout model-test bench test pictures clean FORCE
include lp/bench.mk
include lp/measure.mk
include lp/compare.mk
include lp/layout.mk
include lp/checks.mk
include lp/mutants.mk
include lp/size.mk
include bist/layout.mk
include bist/measure.mk
include bist/compare.mk
include bist/fault.mk
include bist/lp_proofs.mk
include bist/checks.mk
include bist/ci.mk
include bist/mutants.mk
include bist/free_cycle.mk
include spare/synth.mk
include spare/compare.mk
include spare/bench.mk
include spare/layout.mk
include meco/layout.mk
include spare/own.mk
include meco/own.mk
include meco/ci.mk
include tools/meco_proofs.mk
include meco/checks_proof.mk
include spare/checks.mk
include meco/checks.mk
include tests/port_rules/port_rules.mk
