# METAL-ONLY ECO
# A scripted stage on the spare-cell revision's final database: the patch of
# flow/meco/patch.tcl goes onto spare cells in metal, only the nets whose pins
# changed are routed again, and the flow's final report and GDS steps write
# the views in a flow variant of its own. The result is extracted as the
# sign-off extracts it and must keep every limit.
MECO_THREADS    ?= 8
MECO_DIR        := $(BUILD)/meco
MECO_STAGE      := $(MECO_DIR)/stage
MECO_FINAL      := $(MECO_DIR)/final
MECO_GDS        := $(MECO_FINAL)/$(TOP).gds
MECO_VIEWS_DIR  := $(BUILD)/views_meco
MECO_LAYOUT_DIR := $(BUILD)/meco_layout
MECO_RESULTS    := $(abspath $(MECO_LAYOUT_DIR))/results/ihp-sg13g2/$(TOP)/meco
MECO_REPORTS    := $(abspath $(MECO_LAYOUT_DIR))/reports/ihp-sg13g2/$(TOP)/meco
MECO_START      := $(SPARE_FINAL)/6_final.odb
MECO_PATCH      ?= flow/meco/patch.tcl
MECO_BUFFER_SPAN  = 300
MECO_BUFFER_REACH = 200
MECO_HOLD_AIM     = 0.01
MECO_FILES       = flow/meco/apply.tcl flow/meco/route.tcl flow/meco/load.tcl flow/meco/hold.tcl \
  flow/bist/eco_limits.tcl flow/lp/size_extract.tcl scripts/def_splice.py \
  flow/fastroute.tcl flow/global_route_layers.tcl tools/tools.mk

MECO_FLOW_MAKE = REVISION=eco $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/spare/config.mk) WORK_HOME=$(abspath $(MECO_LAYOUT_DIR)) FLOW_VARIANT=meco \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(MECO_THREADS) LP_BOUNDARY_DEF=$(abspath $(SPARE_BOUNDARY)) \
  SYNTH_NETLIST_FILES=$(abspath $(SPARE_SYNTH_DIR)/$(TOP).v) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(MECO_RESULTS)/1_2_yosys.v -o $(MECO_RESULTS)/1_2_yosys.sdc

MECO_RUN = MECO_DIR=$(abspath $(1)) MECO_START=$(abspath $(MECO_START)) MECO_PATCH=$(abspath $(2)) \
  MECO_LEFS="$(PLACED_LEFS)" FASTROUTE_TCL=$(abspath flow/fastroute.tcl) \
  GLOBAL_ROUTE_LAYERS_TCL=$(abspath flow/global_route_layers.tcl) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  MECO_BUFFER_SPAN=$(MECO_BUFFER_SPAN) MECO_BUFFER_REACH=$(MECO_BUFFER_REACH)

# A spare whose pin the held wiring shuts in stops the router. Its name goes
# on the stage's list of spares to pass by, and the patch is made again on
# the next nearest spares, in at most five rounds. The routed result is then
# extracted as the sign-off extracts it, and an endpoint under the hold aim
# at any corner gets a spare delay cell, and a net over the slew limit a
# spare buffer beside its driver, in the next of at most three rounds.
# $(1) the stage's folder, $(2) the patch
define meco_stage
	rm -rf $(1)
	mkdir -p $(1)
	touch $(1)/no_access.txt
	for hold_round in 0 1 2 3; do \
	  for round in 1 2 3 4 5; do \
	    $(MECO_RUN) $(LAYOUT_EXE) -threads $(MECO_THREADS) -exit flow/meco/apply.tcl > $(1)/apply.log 2>&1 \
	      || { tail -20 $(1)/apply.log; exit 1; }; \
	    if $(MECO_RUN) $(LAYOUT_EXE) -threads $(MECO_THREADS) -exit flow/meco/route.tcl > $(1)/route.log 2>&1; then break; fi; \
	    cp $(1)/route.log $(1)/route_round$$round.log; \
	    blocked=$$(sed -n 's/.*No access point for \(spare_[^/]*\)\/.*/\1/p' $(1)/route.log); \
	    if [ -z "$$blocked" ] || [ $$round -eq 5 ]; then tail -20 $(1)/route.log; exit 1; fi; \
	    echo "$$blocked" >> $(1)/no_access.txt; \
	  done; \
	  python3 scripts/def_splice.py --into $(1)/patched.def --routed $(1)/routed_patch.def \
	    --nets $(1)/patch_nets.txt --out $(1)/final.def || exit 1; \
	  $(MECO_RUN) $(LAYOUT_EXE) -threads $(MECO_THREADS) -exit flow/meco/load.tcl > $(1)/load.log 2>&1 \
	    || { tail -20 $(1)/load.log; exit 1; }; \
	  EXTRACT_LEFS="$(PLACED_LEFS)" EXTRACT_DEF=$(abspath $(1))/final.def EXTRACT_STEM=$(abspath $(1))/check \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_init -threads $(MECO_THREADS) -exit flow/lp/size_extract.tcl \
	    > $(1)/extract.log 2>&1 || { tail -20 $(1)/extract.log; exit 1; }; \
	  MECO_DIR=$(abspath $(1)) MECO_HOLD_AIM=$(MECO_HOLD_AIM) $(MECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/meco/hold.tcl) \
	    RUN_LOG_NAME_STEM=5_meco_hold_$$hold_round > $(1)/hold.log 2>&1 || { tail -20 $(1)/hold.log; exit 1; }; \
	  if [ ! -s $(1)/hold_round$$hold_round.txt ]; then break; fi; \
	  if [ $$hold_round -eq 3 ]; then echo "hold or slew still misses after three rounds"; exit 1; fi; \
	done
endef

$(STAMP_DIR)/meco_stage.sha256: $(SPARE_GDS) FORCE
	@$(call update_stamp,$(MECO_START) $(MECO_PATCH) $(MECO_FILES) $(PLACED_LEFS),$(MECO_THREADS) $(MECO_BUFFER_SPAN) $(MECO_BUFFER_REACH) $(MECO_HOLD_AIM))

meco-stage: $(MECO_STAGE)/6_1_fill.odb

$(MECO_STAGE)/6_1_fill.odb: $(STAMP_DIR)/meco_stage.sha256
	$(call meco_stage,$(MECO_STAGE),$(MECO_PATCH))

# FINAL REPORT AND GDS
$(STAMP_DIR)/meco_final.sha256: $(MECO_STAGE)/6_1_fill.odb FORCE
	@$(call update_stamp,$(MECO_STAGE)/6_1_fill.odb $(SPARE_FINAL)/6_final.sdc flow/lp/final_report.tcl flow/final_report.tcl \
	  flow/bist/eco_verify.tcl flow/bist/eco_limits.tcl flow/lp/size_extract.tcl,$(MECO_THREADS))

meco: $(MECO_GDS)

$(MECO_GDS): $(STAMP_DIR)/meco_final.sha256
	rm -rf $(MECO_FINAL) $(MECO_LAYOUT_DIR)
	mkdir -p $(MECO_RESULTS) $(MECO_FINAL)
	cp $(MECO_STAGE)/6_1_fill.odb $(MECO_RESULTS)/6_1_fill.odb
	cp $(SPARE_FINAL)/6_final.sdc $(MECO_RESULTS)/6_1_fill.sdc
	$(MECO_FLOW_MAKE) do-6_report do-gds
	cp $(MECO_RESULTS)/6_final.odb $(MECO_RESULTS)/6_final.spef $(MECO_FINAL)/
	cp $(SPARE_FINAL)/6_final.sdc $(MECO_FINAL)/6_final.sdc
	cp $(MECO_RESULTS)/6_final.def $(MECO_FINAL)/$(TOP).def
	cp $(MECO_RESULTS)/6_final.v $(MECO_FINAL)/$(TOP).v
	EXTRACT_LEFS="$(PLACED_LEFS)" EXTRACT_DEF=$(abspath $(MECO_FINAL))/$(TOP).def EXTRACT_STEM=$(abspath $(MECO_FINAL))/signoff \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_init -threads $(MECO_THREADS) -exit flow/lp/size_extract.tcl \
	  > $(MECO_FINAL)/extract.log 2>&1 || { tail -20 $(MECO_FINAL)/extract.log; exit 1; }
	cp $(MECO_STAGE)/patch.txt $(MECO_FINAL)/eco.txt
	REVISION=eco BIST_ECO_DIR=$(abspath $(MECO_FINAL)) BIST_ECO_OUT=$(abspath $(MECO_FINAL))/6_final.odb \
	  BIST_ECO_SPEF=$(abspath $(MECO_FINAL))/signoff \
	  $(MECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/bist/eco_verify.tcl) RUN_LOG_NAME_STEM=6_meco_verify \
	  > $(MECO_FINAL)/verify.log 2>&1 || { tail -20 $(MECO_FINAL)/eco.txt; exit 1; }
	cp $(MECO_RESULTS)/6_final.gds $@
	@tail -12 $(MECO_FINAL)/eco.txt

.PHONY: meco meco-stage
