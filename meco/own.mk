# VIEWS
MECO_RUN_NAME ?= meco-stage4

views-meco: $(MECO_VIEWS_DIR)/$(TOP).lef

$(MECO_VIEWS_DIR)/$(TOP).lef: $(MECO_GDS)
	$(call write_views,$(abspath $(MECO_FINAL)),$(MECO_FINAL),$(MECO_VIEWS_DIR),REVISION=eco,views-meco,$(MECO_RUN_NAME))

# SAME BOUNDARY
# The abstract against the spare-cell revision's: size, pins, their order,
# shapes and places must be equal.
lef-check-meco: $(MECO_VIEWS_DIR)/$(TOP).lef $(SPARE_VIEWS_DIR)/$(TOP).lef
	python3 scripts/lef_boundary.py --lef $(MECO_VIEWS_DIR)/$(TOP).lef --reference $(SPARE_VIEWS_DIR)/$(TOP).lef

.PHONY: views-meco lef-check-meco

# LAYOUT
MECO_SIGNOFF := $(BUILD)/signoff/meco

check-route-meco: $(MECO_GDS)
	$(call check_route,$(abspath $(MECO_FINAL)),$(MECO_FINAL),$(MECO_DIR)/checks,REVISION=eco,$(SPARE_FINAL)/6_final_eco_forecast.txt)

port-distance-meco: $(MECO_GDS)
	mkdir -p $(MECO_DIR)/port_distance
	$(call port_session,REVISION=eco CHECK_DB=$(abspath $(MECO_FINAL))/6_final.odb CHECK_SPEF=$(abspath $(MECO_FINAL))/6_final.spef,$(MECO_DIR)/port_distance/routed.txt,$(MECO_DIR)/port_distance/routed.log)
	$(call port_judge,$(MECO_DIR)/port_distance/routed.txt)

port-distance-meco: PORT_BUS_ENABLE := fs_rvalid

model-check-meco: $(MECO_VIEWS_DIR)/$(TOP).lef
	rm -rf $(MECO_DIR)/model_check
	$(call model_sessions,$(abspath $(MECO_FINAL)),$(MECO_VIEWS_DIR),$(MECO_DIR)/model_check,REVISION=eco,$(VIEW_CORNERS))
	$(call model_judge,$(addprefix $(MECO_DIR)/model_check/,$(VIEW_CORNERS))) --table $(MECO_DIR)/model_check/table.txt

abstract-check-meco: $(MECO_VIEWS_DIR)/$(TOP).lef
	$(call abstract_check,$(MECO_VIEWS_DIR)/$(TOP).lef,$(MECO_FINAL)/$(TOP).def)

current-density-meco:
	$(MAKE) --no-print-directory current-density SIGNOFF_IR=$(MECO_SIGNOFF)/ir CURRENT_DEF=$(MECO_FINAL)/$(TOP).def

.PHONY: check-route-meco port-distance-meco model-check-meco abstract-check-meco current-density-meco

# SIGN-OFF
signoff-meco: $(MECO_GDS) $(MECO_VIEWS_DIR)/$(TOP).lef meco-synth
	$(MAKE) --no-print-directory signoff-meco-run

signoff-meco-run:
	$(call signoff_run,$(TOP)_meco,$(MECO_SIGNOFF))

signoff-work-meco: $(MECO_GDS) $(MECO_VIEWS_DIR)/$(TOP).lef meco-synth
	signoff run signoff/$(TOP)_meco.toml -j $(LAYOUT_THREADS) --only $(WORK_CHECKS) --out $(BUILD)/signoff/meco_work

signoff-extra-meco:
	$(call extra_rules_run,$(TOP)_meco,meco)

.PHONY: signoff-meco signoff-meco-run signoff-work-meco signoff-extra-meco
