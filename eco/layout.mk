# FUNCTIONAL ECO LAYOUT
# The memory enable gates and their test_mode tree are put into the ECO
# revision's final database, in a flow variant of their own and with the
# ECO revision's limits (REVISION=eco). The stamp holds that database's
# content, so a new ECO revision makes this one run again. The steps are in
# flow/feco, each writing a database and a report into build/feco, and the
# flow's final report and GDS steps finish it.
FECO_DIR      := $(BUILD)/feco
FECO_FINAL    := $(FECO_DIR)/final
FECO_GDS      := $(FECO_FINAL)/$(TOP).gds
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
