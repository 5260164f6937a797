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

# The clock tree and routing files are left out of the placement's sum, so
# that their changes restart the layout at the clock tree.
ROUTE_FILES   = flow/route.mk flow/clock_trunk.tcl flow/cts.tcl flow/global_route_layers.tcl flow/global_route_report.tcl flow/final_report.tcl scripts/stage_report.tcl

# The ECO's scripts lie in flow/eco, which is no input of the base layout.
SYNTH_INPUTS  = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
LAYOUT_INPUTS = $(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(filter-out $(ROUTE_FILES) flow/eco,$(wildcard flow/*)) scripts/eco_forecast.tcl tools/tools.mk
ROUTE_INPUTS  = $(PLACED_DEF) $(ROUTE_FILES) flow/timing_summary.tcl scripts/eco_forecast.tcl tools/tools.mk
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

# $(1) the flow's results, $(2) the final folder, $(3) the views folder,
# $(4) the environment of the revision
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
	ls -l $(3)
endef

views: $(VIEWS_DIR)/$(TOP).lef

$(VIEWS_DIR)/$(TOP).lef: $(FINAL_GDS)
	$(call write_views,$(RESULTS),$(FINAL_DIR),$(VIEWS_DIR),)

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
	$(call write_views,$(ECO_RESULTS),$(ECO_FINAL),$(ECO_VIEWS_DIR),REVISION=eco)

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
# The whole sign-off of each revision, the base first, then the project's own
# checks of what it doesn't measure. The checks of port distances and current
# density are to join both lists.
OWN_CHECKS     = outline check-route scan-check reset-x-check
OWN_CHECKS_ECO = outline-eco check-route-eco scan-check-eco reset-x-check-eco eco-changes

signoff: $(FINAL_GDS)
	signoff run signoff/$(TOP).toml -j $(LAYOUT_THREADS) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory $(OWN_CHECKS)
	$(MAKE) --no-print-directory signoff-eco

signoff-eco: $(ECO_GDS)
	signoff run signoff/$(TOP)_eco.toml -j $(LAYOUT_THREADS) --out $(BUILD)/signoff/eco
	$(MAKE) --no-print-directory $(OWN_CHECKS_ECO)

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

# The ECO's cells, filler left out, must still fit the frozen outline.
outline-eco: $(ECO_GDS)
	python3 scripts/derive_outline.py --def $(ECO_FINAL)/$(TOP).def --config flow/config.mk

# Clock arrivals are read in a session of each corner, as sign-off times them.
CHECK_DIR := $(LAYOUT_DIR)/checks

# $(1) the flow's results and reports, $(2) the final folder, $(3) the check
# folder, $(4) the environment of the revision
define check_route
	rm -rf $(3)
	mkdir -p $(3)
	$(foreach corner,$(VIEW_CORNERS),$(4) CHECK_CORNER=$(corner) CHECK_LIBS="$(call view_libs,$(corner))" \
	  CHECK_DB=$(1)/6_final.odb CHECK_SDC=$(FLOW_SDC) CHECK_SPEF=$(1)/6_final.spef \
	  CHECK_REPORT=$(abspath $(3))/clocks_$(corner).txt \
	  $(LAYOUT_EXE) -threads 1 -exit scripts/clock_report.tcl > $(3)/clocks_$(corner).log 2>&1 \
	  || { tail -20 $(3)/clocks_$(corner).log; exit 1; };)
	python3 scripts/check_route.py --def $(2)/$(TOP).def --forecast $(subst /results/,/reports/,$(1))/6_final_eco_forecast.txt \
	  --clocks $(foreach corner,$(VIEW_CORNERS),$(3)/clocks_$(corner).txt)
endef

check-route: $(FINAL_GDS)
	$(call check_route,$(RESULTS),$(FINAL_DIR),$(CHECK_DIR),)

check-route-eco: $(ECO_GDS)
	$(call check_route,$(ECO_RESULTS),$(ECO_FINAL),$(ECO_DIR)/checks,REVISION=eco)

check-route-test:
	python3 scripts/check_route.py --expect-failure --def tests/cases/route_bad/final.def \
	  --clocks tests/cases/route_bad/clocks.txt --forecast tests/cases/route_bad/eco_forecast.txt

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
	! $(call NETLIST_SIM,scan_shift_tb,$(SIM_DIR)/cut_chain.v,$(SIM_DIR)/scan_cut_chain.log,$(scan_flops))
	grep -q "no length found" $(SIM_DIR)/scan_cut_chain.log
	python3 tests/scan/break_netlist.py skip-flop $(FINAL_NETLIST) $(SIM_DIR)/skip_flop.v
	! $(call NETLIST_SIM,scan_shift_tb,$(SIM_DIR)/skip_flop.v,$(SIM_DIR)/scan_skip_flop.log,$(scan_flops))
	grep -q "chains hold" $(SIM_DIR)/scan_skip_flop.log
	@echo "scan-check-test: the cut chain and the skipped flop were both found"

reset-x-check: $(SYNTH_DIR)/$(TOP).v $(FINAL_GDS)
	mkdir -p $(SIM_DIR)
	$(call NETLIST_SIM,reset_x_tb,$(SYNTH_DIR)/$(TOP).v,$(SIM_DIR)/reset_synth.log)
	$(call NETLIST_SIM,reset_x_tb,$(FINAL_NETLIST),$(SIM_DIR)/reset_final.log)

reset-x-check-test: $(SYNTH_DIR)/$(TOP).v $(FINAL_GDS)
	mkdir -p $(SIM_DIR)
	python3 tests/scan/break_netlist.py reset-off --port $(RESET_OFF_PORT) $(SYNTH_DIR)/$(TOP).v $(SIM_DIR)/reset_off_synth.v
	! $(call NETLIST_SIM,reset_x_tb,$(SIM_DIR)/reset_off_synth.v,$(SIM_DIR)/reset_off_synth.log)
	grep -q "$(RESET_OFF_PORT) is x" $(SIM_DIR)/reset_off_synth.log
	python3 tests/scan/break_netlist.py reset-off --port $(RESET_OFF_PORT) $(FINAL_NETLIST) $(SIM_DIR)/reset_off_final.v
	! $(call NETLIST_SIM,reset_x_tb,$(SIM_DIR)/reset_off_final.v,$(SIM_DIR)/reset_off_final.log)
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
ci-flow: synth place equivalence signoff-early check-layout check-layout-test outline outline-test check-route-test eco-changes-test
	@echo "ci-flow: 10 passed, 0 failed"

# FUNCTION
# The model's tests, then the testbench on the RTL with its coverage and mutants.
BENCH_THREADS ?= 8

model-test:
	python3 -m pytest -q tests/test_model.py

bench:
	signoff run -j $(BENCH_THREADS) signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# The routed layout and the checks that read it: the scan shift and the reset
# check on its netlist, and the clock and hold-buffer figures, each with the
# target that must fail on a broken input.
ci-layout: final scan-check scan-check-test reset-x-check reset-x-check-test check-route
	@echo "ci-layout: 6 passed, 0 failed"

test: model-test bench ci-flow ci-layout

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
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMP_DIR) $(EQUIV_DIR) $(VIEWS_DIR) $(BUILD)/signoff_early $(ECO_DIR) $(ECO_VIEWS_DIR)

FORCE:

.PHONY: eco views-eco eco-changes eco-changes-test signoff-eco outline-eco check-route-eco
.PHONY: synth place route final views signoff equivalence signoff-early check-layout check-layout-test outline outline-test check-route check-route-test ci-flow ci-layout model-test bench test pictures clean FORCE
