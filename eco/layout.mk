# FUNCTIONAL ECO LAYOUT
# The memory enable gates and their test_mode tree are put into the ECO
# revision's final database, in a flow variant of their own and with the
# ECO revision's limits (REVISION=eco). The stamp holds that database's
# content, so a new ECO revision makes this one run again. The steps are in
# flow/feco, each writing a database and a report into build/feco, and the
# flow's final report and GDS steps finish it.
FECO_RESULTS  := $(abspath $(LAYOUT_DIR))/results/ihp-sg13g2/$(TOP)/feco
FECO_REPORTS  := $(abspath $(LAYOUT_DIR))/reports/ihp-sg13g2/$(TOP)/feco
FECO_WORK     := $(foreach kind,results logs reports objects,$(abspath $(LAYOUT_DIR))/$(kind)/ihp-sg13g2/$(TOP)/feco)
ECO_DB        := $(ECO_RESULTS)/6_final.odb
ECO_DEF       := $(ECO_FINAL)/$(TOP).def
FECO_INPUTS    = $(ECO_DB) $(SDC_FILES) $(wildcard flow/feco/*.tcl) flow/eco/changes.tcl flow/eco/parasitics.tcl \
  flow/config.mk flow/route.mk flow/fastroute.tcl flow/global_route_layers.tcl flow/final_report.tcl \
  flow/timing_summary.tcl scripts/stage_report.tcl scripts/eco_forecast.tcl tools/tools.mk tools/eco.mk
FECO_MAKE      = REVISION=eco $(FLOW_MAKE) FLOW_VARIANT=feco CORNERS="slow typ fast" \
  TYP_LIB_FILES="$(call view_libs,typ_1p20V_25C)"

$(STAMP_DIR)/feco.sha256: FORCE | $(ECO_GDS)
	@$(call update_stamp,$(FECO_INPUTS),$(LAYOUT_THREADS))

feco: $(FECO_GDS)

# The hold repair takes the options that the ECO gives the layout tool.
$(FECO_GDS): $(STAMP_DIR)/feco.sha256
	rm -rf $(FECO_DIR) $(FECO_WORK)
	mkdir -p $(FECO_DIR)
	FECO_ECO_DB=$(ECO_DB) FECO_DIR=$(abspath $(FECO_DIR)) FECO_HOLD_REPAIR="$(ECO_HOLD_REPAIR)" \
	  $(FECO_MAKE) run RUN_SCRIPT=$(abspath flow/feco/feco.tcl) RUN_LOG_NAME_STEM=6_feco > $(FECO_DIR)/feco.log 2>&1 \
	  || { tail -20 $(FECO_DIR)/feco.log; exit 1; }
	$(FECO_MAKE) do-6_report do-gds
	mkdir -p $(FECO_FINAL)
	cp $(FECO_RESULTS)/6_final.def $(FECO_FINAL)/$(TOP).def
	cp $(FECO_RESULTS)/6_final.v $(FECO_FINAL)/$(TOP).v
	cp $(FECO_RESULTS)/6_final.gds $@
	@cat $(FECO_DIR)/0_eco_timing.txt $(FECO_DIR)/7_feco_timing.txt $(FECO_DIR)/7_men.txt $(FECO_REPORTS)/6_final_summary.txt

.PHONY: feco

# FUNCTIONAL ECO VIEWS
FECO_RUN       := feco-route14

views-feco: $(FECO_VIEWS_DIR)/$(TOP).lef

$(FECO_VIEWS_DIR)/$(TOP).lef: $(FECO_GDS)
	$(call write_views,$(FECO_RESULTS),$(FECO_FINAL),$(FECO_VIEWS_DIR),REVISION=eco,views-feco,$(FECO_RUN))

.PHONY: views-feco

# FUNCTIONAL ECO CHANGES
# Cells added, resized or moved against the ECO revision, by the ECO's rules.
feco-changes: $(FECO_GDS)
	python3 scripts/eco_changes.py --base $(ECO_DEF) --eco $(FECO_FINAL)/$(TOP).def

.PHONY: feco-changes

# FUNCTIONAL ECO CHECKS
# The ECO revision's own checks, run on this one.
outline-feco: $(FECO_GDS)
	python3 scripts/derive_outline.py --def $(FECO_FINAL)/$(TOP).def --config flow/config.mk

check-route-feco: $(FECO_GDS)
	$(call check_route,$(FECO_RESULTS),$(FECO_FINAL),$(FECO_DIR)/checks,REVISION=eco,$(FECO_REPORTS)/6_final_eco_forecast.txt)

port-distance-feco: $(FECO_GDS)
	mkdir -p $(FECO_DIR)/port_distance
	$(call port_session,REVISION=eco CHECK_DB=$(FECO_RESULTS)/6_final.odb CHECK_SPEF=$(FECO_RESULTS)/6_final.spef,$(FECO_DIR)/port_distance/routed.txt,$(FECO_DIR)/port_distance/routed.log)
	$(call port_judge,$(FECO_DIR)/port_distance/routed.txt)

model-check-feco: $(FECO_VIEWS_DIR)/$(TOP).lef
	rm -rf $(FECO_DIR)/model_check
	$(call model_sessions,$(FECO_RESULTS),$(FECO_VIEWS_DIR),$(FECO_DIR)/model_check,REVISION=eco,$(VIEW_CORNERS))
	$(call model_judge,$(addprefix $(FECO_DIR)/model_check/,$(VIEW_CORNERS))) --table $(FECO_DIR)/model_check/table.txt

abstract-check-feco: $(FECO_VIEWS_DIR)/$(TOP).lef
	$(call abstract_check,$(FECO_VIEWS_DIR)/$(TOP).lef,$(FECO_FINAL)/$(TOP).def)

memory-cones-feco: $(FECO_GDS)
	mkdir -p $(CONES_DIR)
	$(MEMORY_CONES) --netlist $(FECO_FINAL)/$(TOP).v --table $(CONES_DIR)/feco.txt

# The feco sign-off writes the IR analysis that this reads.
current-density-feco:
	$(MAKE) --no-print-directory current-density SIGNOFF_IR=$(BUILD)/signoff/feco/ir CURRENT_DEF=$(FECO_FINAL)/$(TOP).def

.PHONY: outline-feco check-route-feco port-distance-feco model-check-feco abstract-check-feco memory-cones-feco
.PHONY: current-density-feco

# SAME ABSTRACT
# The gates and their tree lie under the abstract's obstructions, so the
# LEF must equal the ECO revision's but for the header line of each view.
# The -test target moves one pin of a copy by 1 um, which must fail.
LEF_CHECK_DIR := $(FECO_DIR)/lef_check
lef_check      = python3 scripts/lef_compare.py --lef $(1) --reference $(ECO_VIEWS_DIR)/$(TOP).lef

lef-check-feco: $(FECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).lef
	$(call lef_check,$(FECO_VIEWS_DIR)/$(TOP).lef)

lef-check-feco-test: $(FECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).lef
	mkdir -p $(LEF_CHECK_DIR)
	awk -v CONVFMT=%.4f '$$0 == "  PIN $(ABSTRACT_PIN)" {pin = 1} pin && $$1 == "RECT" {$$3 += 1; $$5 += 1} \
	  $$0 == "  END $(ABSTRACT_PIN)" {pin = 0} 1' $(FECO_VIEWS_DIR)/$(TOP).lef > $(LEF_CHECK_DIR)/moved_pin.lef
	$(call lef_check,$(LEF_CHECK_DIR)/moved_pin.lef) --expect-failure \
	  > $(LEF_CHECK_DIR)/moved_pin.log || { cat $(LEF_CHECK_DIR)/moved_pin.log; exit 1; }
	grep -F "FAIL: pin $(ABSTRACT_PIN) differs" $(LEF_CHECK_DIR)/moved_pin.log
	@echo "lef-check-feco-test: the moved pin was found"

.PHONY: lef-check-feco lef-check-feco-test

# MEMORY ENABLES
# The twelve A_MEN pins of both revisions in func mode at each corner, and
# in shift mode at the slow corner, each in a session of its own. In func
# mode every pin must toggle and meet setup and hold, in shift mode the
# functional ECO's must be constant low, which case analysis shows as logic
# value 0 with no path timed. The -test target judges the ECO revision's
# reports as if they were the functional ECO's, which must fail in shift
# mode.
MEN_DIR := $(FECO_DIR)/men_slack

# $(1) the flow's results, $(2) the report folder
define men_sessions
	rm -rf $(2)
	mkdir -p $(2)
	$(foreach corner,$(VIEW_CORNERS),REVISION=eco CHECK_CORNER=$(corner) CHECK_MODE=func \
	  CHECK_LIBS="$(call view_libs,$(corner))" CHECK_DB=$(1)/6_final.odb CHECK_SDC=constraints/func.sdc \
	  CHECK_SPEF=$(1)/6_final.spef CHECK_REPORT=$(abspath $(2))/func_$(corner).txt \
	  $(LAYOUT_EXE) -threads 1 -exit scripts/men_slack.tcl > $(2)/func_$(corner).log 2>&1 \
	  || { tail -20 $(2)/func_$(corner).log; exit 1; };)
	REVISION=eco CHECK_CORNER=$(SLOW_CORNER) CHECK_MODE=shift \
	  CHECK_LIBS="$(call view_libs,$(SLOW_CORNER))" CHECK_DB=$(1)/6_final.odb CHECK_SDC=constraints/shift.sdc \
	  CHECK_SPEF=$(1)/6_final.spef CHECK_REPORT=$(abspath $(2))/shift_$(SLOW_CORNER).txt \
	  $(LAYOUT_EXE) -threads 1 -exit scripts/men_slack.tcl > $(2)/shift_$(SLOW_CORNER).log 2>&1 \
	  || { tail -20 $(2)/shift_$(SLOW_CORNER).log; exit 1; }
endef

men_reports = $(foreach corner,$(VIEW_CORNERS),$(1)/func_$(corner).txt) $(1)/shift_$(SLOW_CORNER).txt

men-slack: $(ECO_GDS) $(FECO_GDS)
	$(call men_sessions,$(ECO_RESULTS),$(MEN_DIR)/eco)
	$(call men_sessions,$(FECO_RESULTS),$(MEN_DIR)/feco)
	python3 scripts/men_slack.py --before $(call men_reports,$(MEN_DIR)/eco) --after $(call men_reports,$(MEN_DIR)/feco) \
	  --table $(FECO_DIR)/men_slack.txt

men-slack-test: $(ECO_GDS)
	$(call men_sessions,$(ECO_RESULTS),$(MEN_DIR)/test)
	python3 scripts/men_slack.py --expect-failure --before $(call men_reports,$(MEN_DIR)/test) \
	  --after $(call men_reports,$(MEN_DIR)/test) --table $(MEN_DIR)/test/table.txt \
	  > $(MEN_DIR)/test/judge.log || { cat $(MEN_DIR)/test/judge.log; exit 1; }
	grep -F "FAIL: store.u_bank0.u_macro A_MEN is not held low in shift mode" $(MEN_DIR)/test/judge.log
	@echo "men-slack-test: the ungated macros were found in shift mode"

.PHONY: men-slack men-slack-test

# The layout checks that a sign-off of the functional ECO runs after it
OWN_CHECKS_FECO += outline-feco check-route-feco feco-changes port-distance-feco current-density-feco model-check-feco \
  abstract-check-feco memory-cones-feco lef-check-feco lef-check-feco-test men-slack men-slack-test

# RESYNTHESIZED RTL
# The sign-off's register-by-register comparison takes the new RTL,
# synthesized by the base's script in a make of its own, as its reference,
# since the ECO revision's netlist lacks the gates. The layout never reads
# this netlist.
FECO_SYNTH_DIR    := $(BUILD)/feco_synth
FECO_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

feco-synth:
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FECO_SYNTH_DIR) STAMP_DIR=$(FECO_SYNTH_DIR)_stamps \
	  RTL_FILES="$(FECO_DESIGN_FILES)"

.PHONY: feco-synth
