# SPARE CELLS
# Every register of the control units must have a spare of each gate kind
# within 250 um, measured between cell centres on the final DEF. The -test
# target removes the cluster that serves the release unit's registers at the
# east end of the band, which must leave some of them out of reach.
SPARE_KINDS  = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2 sg13g2_and2_1 sg13g2_or2_1 \
  sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 \
  sg13g2_dlygate4sd3_1 sg13g2_antennanp sg13g2_sdfrbpq_1 sg13g2_slgcp_1
SPARE_REACH_UNITS = port.* registers.* tracker.* extrapolator.* release_control.* map.* memory_test.* \
  damaged_count* final_count* count_tag* count_valid*
SPARE_CHECK_DIR := $(SPARE_DIR)/checks
spare_reach = python3 scripts/spare_cells.py reach --def $(SPARE_FINAL)/$(TOP).def \
  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --units $(SPARE_REACH_UNITS) --kinds $(SPARE_KINDS) --reach 250

spare-reach: $(SPARE_GDS)
	mkdir -p $(SPARE_CHECK_DIR)
	$(spare_reach) | tee $(SPARE_CHECK_DIR)/reach.txt

spare-reach-test: $(SPARE_GDS)
	mkdir -p $(SPARE_CHECK_DIR)
	cluster=$$(python3 scripts/spare_cells.py nearest --def $(SPARE_FINAL)/$(TOP).def --instance 'release_control.*') && \
	  echo "left out: $$cluster" && \
	  ! $(spare_reach) --remove-cluster $$cluster > $(SPARE_CHECK_DIR)/reach_test.txt
	grep "^FAIL: .* control registers have no" $(SPARE_CHECK_DIR)/reach_test.txt | head -3
	@echo "spare-reach-test: with one cluster left out, registers were out of reach"

# Each spare stands where placement put it, with its master, and its inputs
# tied in its own cluster at the fanout limit. The -test target moves one
# spare by one site in a copy of the final DEF.
spare_cells_check = python3 scripts/spare_cells.py check --placed $(SPARE_RESULTS)/3_5_place_dp.def

spare-cells-check: $(SPARE_GDS)
	mkdir -p $(SPARE_CHECK_DIR)
	$(spare_cells_check) --def $(SPARE_FINAL)/$(TOP).def | tee $(SPARE_CHECK_DIR)/cells.txt

spare-cells-check-test: $(SPARE_GDS)
	mkdir -p $(SPARE_CHECK_DIR)
	awk '!done && $$2 == "spare_c00_inv_1_0" { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( [0-9]+ /, "( " x + 480 " "); done = 1 } 1' $(SPARE_FINAL)/$(TOP).def > $(SPARE_CHECK_DIR)/moved.def
	! cmp -s $(SPARE_FINAL)/$(TOP).def $(SPARE_CHECK_DIR)/moved.def
	! $(spare_cells_check) --def $(SPARE_CHECK_DIR)/moved.def > $(SPARE_CHECK_DIR)/moved.txt
	grep "^FAIL: spare_c00_inv_1_0 moved" $(SPARE_CHECK_DIR)/moved.txt
	@echo "spare-cells-check-test: the moved spare was found"

.PHONY: spare-reach spare-reach-test spare-cells-check spare-cells-check-test

# FAR CONTROLLER NETS
# Their slew on the sign-off's extraction of the final layout, at the slow
# corner; the flow reports them after placement and global route.
spare-far-nets: $(SPARE_GDS)
	mkdir -p $(SPARE_CHECK_DIR)
	REVISION=eco BIST_ECO_OUT=$(SPARE_FINAL_RESULTS)/6_final.odb BIST_ECO_SPEF=$(abspath $(SPARE_ECO_DIR))/eco \
	  SPARE_FAR_REPORT=$(abspath $(SPARE_CHECK_DIR))/far_nets.txt \
	  $(SPARE_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/spare/far_signoff.tcl) RUN_LOG_NAME_STEM=6_far_nets \
	  > $(SPARE_CHECK_DIR)/far_nets.log 2>&1 || { tail -20 $(SPARE_CHECK_DIR)/far_nets.log; exit 1; }
	@for stage in 3_place 5_global_route; do tail -1 $(SPARE_REPORTS)/$${stage}_far_nets.txt | sed "s/^/$$stage: /"; done
	@tail -1 $(SPARE_CHECK_DIR)/far_nets.txt | sed "s/^/final, sign-off extraction: /"

.PHONY: spare-far-nets

# LAYOUT AND VIEWS
# The BIST derivative's layout checks on this revision. The frame-store
# handshake registers are placed beside their pins, so only fs_rvalid, which
# loads the read-data skid registers of a 128-bit bus, is judged on wire
# delay alone (review item Q2).
SPARE_SIGNOFF := $(BUILD)/signoff/spare

check-route-spare: $(SPARE_GDS)
	$(call check_route,$(SPARE_FINAL_RESULTS),$(SPARE_FINAL),$(SPARE_DIR)/checks,REVISION=eco,$(SPARE_FINAL)/6_final_eco_forecast.txt)

port-distance-spare: $(SPARE_GDS)
	mkdir -p $(SPARE_DIR)/port_distance
	$(call port_session,REVISION=eco CHECK_DB=$(SPARE_FINAL_RESULTS)/6_final.odb CHECK_SPEF=$(SPARE_FINAL_RESULTS)/6_final.spef,$(SPARE_DIR)/port_distance/routed.txt,$(SPARE_DIR)/port_distance/routed.log)
	$(call port_judge,$(SPARE_DIR)/port_distance/routed.txt)

port-distance-spare: PORT_BUS_ENABLE := fs_rvalid

model-check-spare: $(SPARE_VIEWS_DIR)/$(TOP).lef
	rm -rf $(SPARE_DIR)/model_check
	$(call model_sessions,$(SPARE_FINAL_RESULTS),$(SPARE_VIEWS_DIR),$(SPARE_DIR)/model_check,REVISION=eco,$(VIEW_CORNERS))
	$(call model_judge,$(addprefix $(SPARE_DIR)/model_check/,$(VIEW_CORNERS))) --table $(SPARE_DIR)/model_check/table.txt

abstract-check-spare: $(SPARE_VIEWS_DIR)/$(TOP).lef
	$(call abstract_check,$(SPARE_VIEWS_DIR)/$(TOP).lef,$(SPARE_FINAL)/$(TOP).def)

memory-cones-spare: $(SPARE_GDS)
	mkdir -p $(CONES_DIR)
	$(MEMORY_CONES) --netlist $(SPARE_FINAL)/$(TOP).v --table $(CONES_DIR)/spare.txt

current-density-spare:
	$(MAKE) --no-print-directory current-density SIGNOFF_IR=$(SPARE_SIGNOFF)/ir CURRENT_DEF=$(SPARE_FINAL)/$(TOP).def

.PHONY: check-route-spare port-distance-spare model-check-spare abstract-check-spare memory-cones-spare current-density-spare

# SIGN-OFF
signoff-spare: $(SPARE_GDS) $(SPARE_VIEWS_DIR)/$(TOP).lef spare-synth
	$(MAKE) --no-print-directory signoff-spare-run

signoff-spare-run:
	$(call signoff_run,$(TOP)_spare,$(SPARE_SIGNOFF))

signoff-work-spare: $(SPARE_GDS) $(SPARE_VIEWS_DIR)/$(TOP).lef spare-synth
	signoff run signoff/$(TOP)_spare.toml -j $(LAYOUT_THREADS) --only $(WORK_CHECKS) --out $(BUILD)/signoff/spare_work

signoff-extra-spare:
	$(call extra_rules_run,$(TOP)_spare,spare)

.PHONY: signoff-spare signoff-spare-run signoff-work-spare signoff-extra-spare
