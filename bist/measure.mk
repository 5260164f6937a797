# SHIFT PATHS AND CLOCK INSERTION
# The worst shift-mode paths at the slow corner and each clock's insertion,
# read on a final database with the flow's extraction. These are figures to
# read, not a check: the sign-off times both modes.
SHIFT_PATHS_DIR := $(BUILD)/shift_paths
SHIFT_PATH_COUNT ?= 10

# $(1) the final folder, $(2) the report folder
define shift_path_sessions
	rm -rf $(2)
	mkdir -p $(2)
	$(foreach mode,func shift,REVISION=eco CHECK_CORNER=$(SLOW_CORNER) CHECK_MODE=$(mode) CHECK_PATHS=$(SHIFT_PATH_COUNT) \
	  CHECK_LIBS="$(call view_libs,$(SLOW_CORNER))" CHECK_DB=$(1)/6_final.odb CHECK_SDC=constraints/$(mode).sdc \
	  CHECK_SPEF=$(1)/6_final.spef CHECK_REPORT=$(abspath $(2))/$(mode).txt \
	  $(LAYOUT_EXE) -threads 1 -exit scripts/shift_paths.tcl > $(2)/$(mode).log 2>&1 \
	  || { tail -20 $(2)/$(mode).log; exit 1; };)
	@cat $(2)/func.txt $(2)/shift.txt
endef

shift-paths-lp: $(LP_GDS)
	$(call shift_path_sessions,$(LP_FINAL_RESULTS),$(SHIFT_PATHS_DIR)/lp)

.PHONY: shift-paths-lp

shift-paths-feco: | $(FECO_RESULTS)/6_final.odb
	$(call shift_path_sessions,$(FECO_RESULTS),$(SHIFT_PATHS_DIR)/feco)

.PHONY: shift-paths-feco

# SHIFT POWER OF THE LOW-POWER DERIVATIVE
# Its memory-off run's activity on its routed database, read as the
# functional ECO's is, at the typical corner in shift mode.
shift-power-lp: memory-off-check-lp
	$(call power_session,lp,$(LP_FINAL_RESULTS),$(LP_NETLIST),$(LP_SIM_DIR))
	python3 scripts/shift_power.py --revision lp $(SHIFT_POWER_DIR)/lp --output $(LP_DIR)/shift_power.txt
	@cat $(LP_DIR)/shift_power.txt

.PHONY: shift-power-lp

shift-paths-bist: $(BIST_GDS)
	$(call shift_path_sessions,$(BIST_FINAL_RESULTS),$(SHIFT_PATHS_DIR)/bist)

.PHONY: shift-paths-bist
