# LOW-POWER DERIVATIVE CHECKS
# The functional ECO's own checks, run on the derivative's layout and views.
LP_NETLIST  := $(LP_FINAL)/$(TOP).v
LP_SIM_DIR  := $(SIM_DIR)/lp
LP_SIGNOFF  := $(BUILD)/signoff/lp

outline-lp: $(LP_GDS)
	python3 scripts/derive_outline.py --def $(LP_FINAL)/$(TOP).def --config flow/config.mk

check-route-lp: $(LP_GDS)
	$(call check_route,$(LP_FINAL_RESULTS),$(LP_FINAL),$(LP_DIR)/checks,REVISION=eco,$(LP_FINAL)/6_final_eco_forecast.txt)

port-distance-lp: $(LP_GDS)
	mkdir -p $(LP_DIR)/port_distance
	$(call port_session,REVISION=eco CHECK_DB=$(LP_FINAL_RESULTS)/6_final.odb CHECK_SPEF=$(LP_FINAL_RESULTS)/6_final.spef,$(LP_DIR)/port_distance/routed.txt,$(LP_DIR)/port_distance/routed.log)
	$(call port_judge,$(LP_DIR)/port_distance/routed.txt)

model-check-lp: $(LP_VIEWS_DIR)/$(TOP).lef
	rm -rf $(LP_DIR)/model_check
	$(call model_sessions,$(LP_FINAL_RESULTS),$(LP_VIEWS_DIR),$(LP_DIR)/model_check,REVISION=eco,$(VIEW_CORNERS))
	$(call model_judge,$(addprefix $(LP_DIR)/model_check/,$(VIEW_CORNERS))) --table $(LP_DIR)/model_check/table.txt

abstract-check-lp: $(LP_VIEWS_DIR)/$(TOP).lef
	$(call abstract_check,$(LP_VIEWS_DIR)/$(TOP).lef,$(LP_FINAL)/$(TOP).def)

memory-cones-lp: $(LP_GDS)
	mkdir -p $(CONES_DIR)
	$(MEMORY_CONES) --netlist $(LP_NETLIST) --table $(CONES_DIR)/lp.txt

# The derivative's whole sign-off writes the IR analysis that this reads.
current-density-lp:
	$(MAKE) --no-print-directory current-density SIGNOFF_IR=$(LP_SIGNOFF)/ir CURRENT_DEF=$(LP_FINAL)/$(TOP).def

# GATE LEVEL
# The scan flush counts the derivative's own flops, and the memory-off run
# is the functional ECO's shift and capture check.
scan-check-lp: $(LP_GDS)
	mkdir -p $(LP_SIM_DIR)
	$(call NETLIST_SIM,scan_shift_tb,$(LP_NETLIST),$(LP_SIM_DIR)/scan.log,+scan_flops=$$(grep -c '^ *sg13g2_sdf' $(LP_NETLIST)))

reset-x-check-lp: $(LP_GDS)
	mkdir -p $(LP_SIM_DIR)
	$(call NETLIST_SIM,reset_x_tb,$(LP_SYNTH_DIR)/$(TOP).v,$(LP_SIM_DIR)/reset_synth.log)
	$(call NETLIST_SIM,reset_x_tb,$(LP_NETLIST),$(LP_SIM_DIR)/reset_final.log)

memory-off-check-lp: $(LP_GDS)
	mkdir -p $(LP_SIM_DIR)
	$(call memory_off_sim,$(LP_NETLIST),$(LP_SIM_DIR))

lp-reset-check-final: $(LP_GDS)
	$(MAKE) --no-print-directory lp-reset-check NETLIST=$(LP_NETLIST)

.PHONY: outline-lp check-route-lp port-distance-lp model-check-lp abstract-check-lp memory-cones-lp current-density-lp
.PHONY: scan-check-lp reset-x-check-lp memory-off-check-lp lp-reset-check-final

# UNIT PROOFS
# The units that the equivalence check proves equal to the functional ECO's,
# each from a reset with scan_en held low. The map, the extrapolator, the
# fetch unit and the datapath as a whole are not proved (the map and the
# datapath undecided, the extrapolator and the fetch unit unequal at outputs
# that the derivative holds between uses), so lp-compare covers them.
LP_PROVED_UNITS := motion_field_store slice_tracker register_file register_port release_unit write_unit reference_aligner

lp-proofs-proved:
	$(MAKE) --no-print-directory lp-proofs-units LP_UNITS="$(LP_PROVED_UNITS)"

.PHONY: lp-proofs-proved

# SIGN-OFF
# The derivative's whole sign-off, and a working run without drc. The power
# tables read the whole runs of both revisions.
signoff-lp: $(LP_GDS) $(LP_VIEWS_DIR)/$(TOP).lef
	$(MAKE) --no-print-directory signoff-lp-run
	$(MAKE) --no-print-directory $(OWN_CHECKS_LP) MEASURE_REPORT_lp=$(LP_SIGNOFF) MEASURE_REPORT_feco=$(BUILD)/signoff/feco

signoff-lp-run:
	$(call signoff_run,$(TOP)_lp,$(LP_SIGNOFF))

signoff-work-lp: $(LP_GDS) $(LP_VIEWS_DIR)/$(TOP).lef
	signoff run signoff/$(TOP)_lp.toml -j $(LAYOUT_THREADS) --only $(WORK_CHECKS) --out $(BUILD)/signoff/lp_work

OWN_CHECKS_LP = outline-lp check-route-lp scan-check-lp reset-x-check-lp lp-reset-check-final memory-off-check-lp \
  port-distance-lp current-density-lp model-check-lp abstract-check-lp memory-cones-lp lef-check-lp lef-check-lp-test \
  lp-compare lp-compare-test lp-port-compare lp-proofs-proved lp-proofs-test power-table-feco power-table-lp idle-power-feco idle-power-lp

.PHONY: signoff-lp signoff-lp-run signoff-work-lp

# CONTINUOUS INTEGRATION
# The derivative's design file and benches through the sign-off, its
# synthesized netlist's constraints (--early), and the port and macro
# comparison with the functional ECO, each with its failing case.
bench-lp:
	signoff run -j $(BENCH_THREADS) signoff/$(TOP)_lp.toml --only lock,design,bench --out $(BUILD)/signoff_bench_lp

signoff-early-lp: lp-synth
	signoff run -j $(LAYOUT_THREADS) signoff/$(TOP)_lp.toml --early $(LP_SYNTH_DIR)/$(TOP).v --out $(BUILD)/signoff_early_lp

ci-lp: bench-lp signoff-early-lp lp-compare lp-compare-test
	@echo "ci-lp: 4 passed, 0 failed"

.PHONY: bench-lp signoff-early-lp ci-lp
