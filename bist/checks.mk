# MEMORY BIST DERIVATIVE AT GATE LEVEL
# The derivative's final netlist runs in the simulator with the kit's cell
# and macro models, as the other revisions' netlists do. Its layout comes
# from bist/layout.mk, which names BIST_FINAL and BIST_GDS; without it the
# targets read a final folder given on the command line.
BIST_FINAL         ?= $(BUILD)/bist/final
BIST_NETLIST       ?= $(BIST_FINAL)/$(TOP).v
BIST_FINAL_RESULTS ?= $(abspath $(BIST_FINAL))
BIST_SYNTH_DIR     ?= $(BUILD)/bist_synth
BIST_SYNTH_NETLIST ?= $(BIST_SYNTH_DIR)/$(TOP).v
BIST_SIM_DIR       := $(SIM_DIR)/bist
BIST_LAYOUT         = $(if $(BIST_GDS),$(BIST_GDS))

# A check fails at once when a netlist that it reads is missing.
bist_need = @for file in $(1); do [ -f $$file ] || { echo "$@: no file $$file"; exit 1; }; done

# POWER SESSION
# $(1) the folder, $(2) the mode's SDC, $(3) the activity, $(4) the bench's
# instance of the block (with /), $(5) the run's log, $(6) a filter of the
# pins' activity (for a -test target). The run's activity is given to every
# cell pin of the final netlist and read on the final database and its
# parasitics at the typical corner.
define bist_power_session
	rm -rf $(1) && mkdir -p $(1)
	python3 scripts/saif_pins.py --netlist $(BIST_NETLIST) --top $(TOP) --saif $(3) --scope $(4) \
	  --output $(1)/pins.saif --held $(1)/held.txt > $(1)/pins.txt
	$(if $(6),$(6) $(1)/pins.saif > $(1)/filtered.saif && mv $(1)/filtered.saif $(1)/pins.saif)
	printf '%s\n' "database $(BIST_FINAL_RESULTS)/6_final.odb" "netlist $(BIST_NETLIST)" "activity $(1)/pins.saif" \
	  "log $(5)" > $(1)/sources.txt
	REVISION=eco POWER_LIBS="$(call view_libs,$(POWER_CORNER))" POWER_DB=$(BIST_FINAL_RESULTS)/6_final.odb \
	  POWER_SPEF=$(BIST_FINAL_RESULTS)/6_final.spef POWER_SDC=$(2) POWER_SCOPE=$(4) POWER_SAIF=$(1)/pins.saif \
	  POWER_DIR=$(abspath $(1)) $(LAYOUT_EXE) -threads 1 -exit scripts/shift_power.tcl \
	  > $(1)/session.log 2>&1 || { tail -20 $(1)/session.log; exit 1; }
endef

# SELF-TEST AT GATE LEVEL
# The fault bench's clean run on the final netlist, with a probe bound into
# the bench that reads the controller's DONE flag, so that the run time is
# counted in clk cycles from the start's acknowledge, not only bracketed by
# the polls. A second run of the same stimulus stops at DONE and keeps the
# activity from the start's acknowledge on, which is read in func mode.
# A clean run of a macro group in tests/bist/select_groups.txt is made with
# BIST_GATE_RUN and BIST_GATE_FAULTS.
BIST_GATE_RUN    ?= clean
BIST_GATE_FAULTS ?= $(BIST_FAULTS)
BIST_GATE_DIR    := $(BUILD)/bist_gate
BIST_GATE_WORK   := $(BIST_GATE_DIR)/$(BIST_GATE_RUN)
BIST_GATE_FILES   = $(BIST_NETLIST) $(BIST_BENCH) tests/bist/done_probe.sv
BIST_GATE_CYCLES := 12288 12352
BIST_GATE_TITLE  := Memory self-test power at the typical corner (1.20 V, 25 C), clk at 120 MHz and clk_cfg at 50 MHz (constraints/func.sdc)

# A filter of a session's activity for the -test targets
NO_BIST_ENABLE_FILTER := grep -v '^(A_BIST_EN '

# $(1) the log, $(2) the fault list, $(3) the run, $(4) more plusargs
bist_gate_run = $(call BENCH_SIM,fault_tb,$(BIST_GATE_FILES),$(1),+fault=$(3) +faults=$(2) $(4))

bist-gate-test: $(BIST_LAYOUT)
	$(call bist_need,$(BIST_NETLIST) $(BIST_FINAL_RESULTS)/6_final.odb $(BIST_FINAL_RESULTS)/6_final.spef)
	rm -rf $(BIST_GATE_WORK) && mkdir -p $(BIST_GATE_WORK)
	@$(call bist_gate_run,$(BIST_GATE_WORK)/run.log,$(BIST_GATE_FAULTS),$(BIST_GATE_RUN)); status=$$?; \
	  log=$(BIST_GATE_WORK)/run.log; grep -E '^(run|DONE|RESULT|test window)' $$log; \
	  $(call bench_verdict,$$log,$$status) || { tail -5 $$log; echo "bist-gate-test: the clean run failed (status $$status)"; exit 1; }; \
	  grep -q '^RESULT $(BIST_GATE_RUN) FAIL 000 valid 0 ' $$log || { echo "bist-gate-test: the clean run has a fail record"; exit 1; }; \
	  cycles=$$(sed -n "s/^DONE rose \([0-9]*\) cycles after the start's acknowledge$$/\1/p" $$log); \
	  set -- $(BIST_GATE_CYCLES); \
	  [ -n "$$cycles" ] && [ $$cycles -ge $$1 ] && [ $$cycles -le $$2 ] \
	    || { echo "bist-gate-test: DONE after '$$cycles' cycles, not within $$1 to $$2"; exit 1; }
	@from=$$(sed -n 's/^test window from \([0-9]*\) to [0-9]* ps$$/\1/p' $(BIST_GATE_WORK)/run.log); \
	  [ -n "$$from" ] || { echo "bist-gate-test: the clean run gives no test window"; exit 1; }; \
	  $(call bist_gate_run,$(BIST_GATE_WORK)/activity.log,$(BIST_GATE_FAULTS),$(BIST_GATE_RUN),+end_at_done \
	    $(call SIM_ACTIVITY,$(BIST_GATE_WORK)/activity.saif,fault_tb.dut,$$from)); status=$$?; \
	  [ $$status -eq 0 ] && grep -qx 'run ends at DONE' $(BIST_GATE_WORK)/activity.log \
	    && ! grep -q -E 'BENCH FAIL|$(SIM_ERROR_LINE)' $(BIST_GATE_WORK)/activity.log \
	    || { tail -5 $(BIST_GATE_WORK)/activity.log; echo "bist-gate-test: the activity run did not end at DONE"; exit 1; }
	$(call bist_power_session,$(BIST_GATE_WORK)/power,constraints/func.sdc,$(BIST_GATE_WORK)/activity.saif,fault_tb/dut,$(BIST_GATE_WORK)/activity.log)
	python3 scripts/self_test_power.py $(BIST_GATE_WORK)/power --run $(BIST_GATE_WORK)/run.log --title "$(BIST_GATE_TITLE)" \
	  --output $(BIST_GATE_WORK)/power.txt

# The bad input is an expected record of a clean test while INVERT is set
# for one macro: the run must fail, and the record must name that macro,
# element 1 and address 0, as the interface note gives. The power judge
# must refuse the clean run's activity without the macros' A_BIST_EN.
BIST_GATE_INVERT := 3

bist-gate-test-test: bist-gate-test
	$(call bist_power_session,$(BIST_GATE_WORK)/power_no_enable,constraints/func.sdc,$(BIST_GATE_WORK)/activity.saif,fault_tb/dut,$(BIST_GATE_WORK)/activity.log,$(NO_BIST_ENABLE_FILTER))
	! python3 scripts/self_test_power.py $(BIST_GATE_WORK)/power_no_enable --run $(BIST_GATE_WORK)/run.log --title "$(BIST_GATE_TITLE)" \
	  --output $(BIST_GATE_WORK)/power_no_enable.txt > $(BIST_GATE_WORK)/power_no_enable.out 2>&1
	grep -q "self-test power FAILED: 12 macro pins not annotated from the activity" $(BIST_GATE_WORK)/power_no_enable.out
	rm -rf $(BIST_GATE_DIR)/invert && mkdir -p $(BIST_GATE_DIR)/invert
	printf 'invert_one fff %03x 000 00000000\n' $$(( 1 << $(BIST_GATE_INVERT) )) > $(BIST_GATE_DIR)/invert/faults.txt
	@$(call bist_gate_run,$(BIST_GATE_DIR)/invert/invert_one.log,$(BIST_GATE_DIR)/invert/faults.txt,invert_one); status=$$?; \
	  log=$(BIST_GATE_DIR)/invert/invert_one.log; grep -E '^(run|DONE|RESULT|BENCH)' $$log; \
	  if $(call bench_verdict,$$log,$$status); then echo "bist-gate-test-test: the run with INVERT passed"; exit 1; fi; \
	  fail=$$(printf '%03x' $$(( 1 << $(BIST_GATE_INVERT) ))); \
	  grep -q "FAIL reads $$fail, expected 000" $$log \
	    && grep -q "^RESULT invert_one FAIL $$fail valid 1 macro $(BIST_GATE_INVERT) element 1 address 0$$" $$log \
	    || { echo "bist-gate-test-test: the run failed for another reason"; exit 1; }
	@echo "bist-gate-test-test: INVERT of macro $(BIST_GATE_INVERT) failed that macro at element 1, address 0, and the activity without A_BIST_EN was refused"

.PHONY: bist-gate-test bist-gate-test-test

# RESETS ON THE FINAL NETLIST
# Each reset alone in mid-traffic and from a start with both resets low, in
# the locked bench with random start states, as for the low-power
# derivative. Then rst_n alone in the middle of a self-test, in a bench of
# its own that holds every A_BIST_* enable of every macro low from the
# reset's assertion and reads the self-test registers after it; it starts
# with both resets low at time zero and checks the same there.
BIST_RESET_DIR := $(BUILD)/bist_reset
BIST_RESET_TB  := tests/bist/reset_bist_tb.sv

# $(1) the netlist, $(2) the log
define bist_reset_run
	@$(call BENCH_SIM,reset_bist_tb,$(1) $(BIST_RESET_TB),$(2)); status=$$?; \
	  grep -E '^(power-up|rst_n|BENCH|[0-9]+ samples)' $(2); \
	  $(call bench_verdict,$(2),$$status) || { echo "$@: the self-test reset run failed on $(1) (status $$status)"; exit 1; }
endef

bist-reset-check-final: $(BIST_LAYOUT)
	$(call bist_need,$(BIST_NETLIST))
	$(MAKE) --no-print-directory lp-reset-check NETLIST=$(BIST_NETLIST) LP_RESET_DIR=$(BIST_RESET_DIR)/locked
	mkdir -p $(BIST_RESET_DIR)
	$(call bist_reset_run,$(BIST_NETLIST),$(BIST_RESET_DIR)/self_test.log)

# The locked bench's bad netlist is the low-power derivative's. The self-test
# bench's has the reset pin of bank 7's A_BIST_EN register tied off, so the
# pin stays high after rst_n until the next clock edge.
BIST_OPEN_RESET := store.g_collar[7].u_collar.macro_enable

bist-reset-check-final-test: $(BIST_LAYOUT)
	$(call bist_need,$(BIST_NETLIST))
	$(MAKE) --no-print-directory lp-reset-check-test NETLIST=$(BIST_NETLIST) LP_RESET_DIR=$(BIST_RESET_DIR)/locked_test
	mkdir -p $(BIST_RESET_DIR)/open_reset
	sed '/$(subst ],\],$(subst [,\[,$(BIST_OPEN_RESET)))\$$_DFF_PP0_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' \
	  $(BIST_NETLIST) > $(BIST_RESET_DIR)/open_reset/$(TOP).v
	! cmp -s $(BIST_NETLIST) $(BIST_RESET_DIR)/open_reset/$(TOP).v
	! $(MAKE) --no-print-directory bist-reset-self-test NETLIST=$(BIST_RESET_DIR)/open_reset/$(TOP).v \
	  LOG=$(BIST_RESET_DIR)/open_reset/self_test.log > $(BIST_RESET_DIR)/open_reset.out 2>&1
	grep -q 'rst_n in the test: store.u_bank7 A_BIST_EN is 1 ' $(BIST_RESET_DIR)/open_reset/self_test.log
	@grep -m 1 -o 'rst_n in the test: store.u_bank7 A_BIST_EN is 1 .*' $(BIST_RESET_DIR)/open_reset/self_test.log
	@echo "bist-reset-check-final-test: the locked bench failed on the closed gate, and A_BIST_EN without its reset stayed high after rst_n"

bist-reset-self-test:
	$(call bist_reset_run,$(NETLIST),$(LOG))

.PHONY: bist-reset-check-final bist-reset-check-final-test bist-reset-self-test

# SCAN AND RESET FROM X
# The scan flush counts the derivative's own flops, and the reset check runs
# on the synthesized and the final netlist. The -test targets put the base
# revision's faults into copies of the derivative's netlists.
bist_scan_flops = +scan_flops=$$(grep -c '^ *sg13g2_sdf' $(BIST_NETLIST))

scan-check-bist: $(BIST_LAYOUT)
	$(call bist_need,$(BIST_NETLIST))
	mkdir -p $(BIST_SIM_DIR)
	$(call NETLIST_SIM,scan_shift_tb,$(BIST_NETLIST),$(BIST_SIM_DIR)/scan.log,$(bist_scan_flops))

scan-check-bist-test: $(BIST_LAYOUT)
	$(call bist_need,$(BIST_NETLIST))
	mkdir -p $(BIST_SIM_DIR)
	python3 tests/scan/break_netlist.py cut-chain $(BIST_NETLIST) $(BIST_SIM_DIR)/cut_chain.v
	! $(call NETLIST_SIM,scan_shift_tb,$(BIST_SIM_DIR)/cut_chain.v,$(BIST_SIM_DIR)/scan_cut_chain.log,$(bist_scan_flops)) > /dev/null
	grep -q "no length found" $(BIST_SIM_DIR)/scan_cut_chain.log
	python3 tests/scan/break_netlist.py skip-flop $(BIST_NETLIST) $(BIST_SIM_DIR)/skip_flop.v
	! $(call NETLIST_SIM,scan_shift_tb,$(BIST_SIM_DIR)/skip_flop.v,$(BIST_SIM_DIR)/scan_skip_flop.log,$(bist_scan_flops)) > /dev/null
	grep -q "chains hold" $(BIST_SIM_DIR)/scan_skip_flop.log
	@echo "scan-check-bist-test: the cut chain and the skipped flop were both found"

reset-x-check-bist: $(BIST_LAYOUT)
	$(call bist_need,$(BIST_SYNTH_NETLIST) $(BIST_NETLIST))
	mkdir -p $(BIST_SIM_DIR)
	$(call NETLIST_SIM,reset_x_tb,$(BIST_SYNTH_NETLIST),$(BIST_SIM_DIR)/reset_synth.log)
	$(call NETLIST_SIM,reset_x_tb,$(BIST_NETLIST),$(BIST_SIM_DIR)/reset_final.log)

reset-x-check-bist-test: $(BIST_LAYOUT)
	$(call bist_need,$(BIST_SYNTH_NETLIST) $(BIST_NETLIST))
	mkdir -p $(BIST_SIM_DIR)
	python3 tests/scan/break_netlist.py reset-off --port $(RESET_OFF_PORT) $(BIST_SYNTH_NETLIST) $(BIST_SIM_DIR)/reset_off_synth.v
	! $(call NETLIST_SIM,reset_x_tb,$(BIST_SIM_DIR)/reset_off_synth.v,$(BIST_SIM_DIR)/reset_off_synth.log) > /dev/null
	grep -q "$(RESET_OFF_PORT) is x" $(BIST_SIM_DIR)/reset_off_synth.log
	python3 tests/scan/break_netlist.py reset-off --port $(RESET_OFF_PORT) $(BIST_NETLIST) $(BIST_SIM_DIR)/reset_off_final.v
	! $(call NETLIST_SIM,reset_x_tb,$(BIST_SIM_DIR)/reset_off_final.v,$(BIST_SIM_DIR)/reset_off_final.log) > /dev/null
	grep -q "$(RESET_OFF_PORT) is x" $(BIST_SIM_DIR)/reset_off_final.log
	@echo "reset-x-check-bist-test: $(RESET_OFF_PORT) without reset was found in both netlists"

.PHONY: scan-check-bist scan-check-bist-test reset-x-check-bist reset-x-check-bist-test

# MEMORIES OFF IN TEST MODE
# memory_off_tb's shift and capture run, draw for draw, in a bench that
# counts the cycles in which any macro's A_MEN, A_BIST_EN, A_BIST_MEN,
# A_BIST_WEN or A_BIST_REN is not low. Its activity from the first capture
# on gives the shift power.
MEMORY_OFF_BIST_TB    := tests/bist/memory_off_bist_tb.sv
MEMORY_OFF_BIST_SCOPE := memory_off_bist_tb.dut

# $(1) the netlist, $(2) the folder
define bist_memory_off
	@mkdir -p $(2)
	@$(call BENCH_SIM,memory_off_bist_tb,$(1) $(MEMORY_OFF_BIST_TB),$(2)/memory_off.log,$(MEMORY_OFF_ARGS) \
	  $(call SIM_ACTIVITY,$(2)/memory_off.saif,$(MEMORY_OFF_BIST_SCOPE),$(MEMORY_OFF_FROM))); status=$$?; \
	  grep -E '^(store|map|[0-9]+ (of|shift)|memory off)' $(2)/memory_off.log; \
	  [ $$status -eq 0 ] && grep -q '^memory off check PASSED' $(2)/memory_off.log \
	    || { tail -3 $(2)/memory_off.log; echo "$@: failed on $(1) (status $$status)"; exit 1; }
endef

memory-off-check-bist: $(BIST_LAYOUT)
	$(call bist_need,$(BIST_NETLIST))
	$(call bist_memory_off,$(BIST_NETLIST),$(BIST_SIM_DIR))

# The bad netlist drives bank 7's A_BIST_EN from scan_in[0], which changes
# in every shift and capture cycle.
MEMORY_OFF_BIST_BAD := store.u_bank7.u_macro

memory-off-check-bist-test: $(BIST_LAYOUT)
	$(call bist_need,$(BIST_NETLIST))
	mkdir -p $(BIST_SIM_DIR)/bist_enable
	sed '/\\$(MEMORY_OFF_BIST_BAD) /,/;/ s/\.A_BIST_EN([^)]*)/.A_BIST_EN(scan_in[0])/' $(BIST_NETLIST) \
	  > $(BIST_SIM_DIR)/bist_enable/$(TOP).v
	! cmp -s $(BIST_NETLIST) $(BIST_SIM_DIR)/bist_enable/$(TOP).v
	! $(MAKE) --no-print-directory bist-memory-off-run NETLIST=$(BIST_SIM_DIR)/bist_enable/$(TOP).v \
	  FOLDER=$(BIST_SIM_DIR)/bist_enable > $(BIST_SIM_DIR)/bist_enable.out 2>&1
	grep -q "memory off check FAILED: an enable was on in [1-9][0-9]* shift and [1-9][0-9]* capture cycles" \
	  $(BIST_SIM_DIR)/bist_enable/memory_off.log
	grep -q "^$(MEMORY_OFF_BIST_BAD:.u_macro=) A_BIST_EN: on in [1-9]" $(BIST_SIM_DIR)/bist_enable/memory_off.log
	@grep -h -E "^$(MEMORY_OFF_BIST_BAD:.u_macro=) A_BIST_EN|memory off check FAILED" $(BIST_SIM_DIR)/bist_enable/memory_off.log
	@echo "memory-off-check-bist-test: the A_BIST_EN on a scan input was found"

bist-memory-off-run:
	$(call bist_memory_off,$(NETLIST),$(FOLDER))

.PHONY: memory-off-check-bist memory-off-check-bist-test bist-memory-off-run

# SHIFT POWER
# The memory-off run's activity on the final database at the typical corner
# in shift mode, judged as the other revisions' are.
BIST_SHIFT_POWER := $(SHIFT_POWER_DIR)/bist

shift-power-bist: memory-off-check-bist
	$(call bist_power_session,$(BIST_SHIFT_POWER),constraints/shift.sdc,$(BIST_SIM_DIR)/memory_off.saif,memory_off_bist_tb/dut,$(BIST_SIM_DIR)/memory_off.log)
	python3 scripts/shift_power.py --revision bist $(BIST_SHIFT_POWER) --output $(BIST_SIM_DIR)/shift_power.txt
	@cat $(BIST_SIM_DIR)/shift_power.txt

# The bad case drops every macro's A_BIST_EN from the activity.
shift-power-bist-test: memory-off-check-bist
	$(call bist_power_session,$(BIST_SHIFT_POWER)_no_enable,constraints/shift.sdc,$(BIST_SIM_DIR)/memory_off.saif,memory_off_bist_tb/dut,$(BIST_SIM_DIR)/memory_off.log,$(NO_BIST_ENABLE_FILTER))
	! python3 scripts/shift_power.py --revision bist $(BIST_SHIFT_POWER)_no_enable --output $(BIST_SHIFT_POWER)_no_enable.txt \
	  > $(BIST_SHIFT_POWER)_no_enable.out 2>&1
	grep -q "shift power FAILED: bist: 12 macro pins not annotated from the activity" $(BIST_SHIFT_POWER)_no_enable.out
	@echo "shift-power-bist-test: the activity without A_BIST_EN was refused"

.PHONY: shift-power-bist shift-power-bist-test

# LAYOUT AND VIEWS
# The low-power derivative's layout checks, run on this derivative's layout
# and views.
BIST_SIGNOFF := $(BUILD)/signoff/bist

outline-bist: $(BIST_GDS)
	python3 scripts/derive_outline.py --def $(BIST_FINAL)/$(TOP).def --config flow/config.mk

check-route-bist: $(BIST_GDS)
	$(call check_route,$(BIST_FINAL_RESULTS),$(BIST_FINAL),$(BIST_DIR)/checks,REVISION=eco,$(BIST_FINAL)/6_final_eco_forecast.txt)

port-distance-bist: $(BIST_GDS)
	mkdir -p $(BIST_DIR)/port_distance
	$(call port_session,REVISION=eco CHECK_DB=$(BIST_FINAL_RESULTS)/6_final.odb CHECK_SPEF=$(BIST_FINAL_RESULTS)/6_final.spef,$(BIST_DIR)/port_distance/routed.txt,$(BIST_DIR)/port_distance/routed.log)
	$(call port_judge,$(BIST_DIR)/port_distance/routed.txt)

model-check-bist: $(BIST_VIEWS_DIR)/$(TOP).lef
	rm -rf $(BIST_DIR)/model_check
	$(call model_sessions,$(BIST_FINAL_RESULTS),$(BIST_VIEWS_DIR),$(BIST_DIR)/model_check,REVISION=eco,$(VIEW_CORNERS))
	$(call model_judge,$(addprefix $(BIST_DIR)/model_check/,$(VIEW_CORNERS))) --table $(BIST_DIR)/model_check/table.txt

abstract-check-bist: $(BIST_VIEWS_DIR)/$(TOP).lef
	$(call abstract_check,$(BIST_VIEWS_DIR)/$(TOP).lef,$(BIST_FINAL)/$(TOP).def)

memory-cones-bist: $(BIST_GDS)
	mkdir -p $(CONES_DIR)
	$(MEMORY_CONES) --netlist $(BIST_NETLIST) --table $(CONES_DIR)/bist.txt

# The whole sign-off writes the IR analysis that this reads.
current-density-bist:
	$(MAKE) --no-print-directory current-density SIGNOFF_IR=$(BIST_SIGNOFF)/ir CURRENT_DEF=$(BIST_FINAL)/$(TOP).def

.PHONY: outline-bist check-route-bist port-distance-bist model-check-bist abstract-check-bist memory-cones-bist current-density-bist

# SIGN-OFF
# The derivative's whole sign-off, a working run without drc, and its own
# checks after a whole run. outline-bist is not among them: it derives an
# outline from the placed area at the 52% of RTL freeze, while this
# derivative keeps the low-power derivative's outline, held by the frozen
# check and lef-check-bist, at 55.3% (bist-route6), which that check refuses.
OWN_CHECKS_BIST = check-route-bist port-distance-bist current-density-bist model-check-bist abstract-check-bist \
  memory-cones-bist lef-check-bist lef-check-bist-test bist-eco-test bist-compare bist-compare-test bist-fault-runs \
  bist-fault-runs-test bist-gate-test bist-gate-test-test bist-reset-check-final bist-reset-check-final-test \
  scan-check-bist scan-check-bist-test reset-x-check-bist reset-x-check-bist-test memory-off-check-bist \
  memory-off-check-bist-test shift-power-lp shift-power-bist shift-power-bist-test shift-paths-lp shift-paths-bist \
  lp-proofs-held-proved lp-proofs-held-test

signoff-bist: $(BIST_GDS) $(BIST_VIEWS_DIR)/$(TOP).lef
	$(MAKE) --no-print-directory signoff-bist-run
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_BIST)

signoff-bist-run:
	$(call signoff_run,$(TOP)_bist,$(BIST_SIGNOFF))

signoff-work-bist: $(BIST_GDS) $(BIST_VIEWS_DIR)/$(TOP).lef
	signoff run signoff/$(TOP)_bist.toml -j $(LAYOUT_THREADS) --only $(WORK_CHECKS) --out $(BUILD)/signoff/bist_work

signoff-extra-bist:
	$(call extra_rules_run,$(TOP)_bist,bist)

.PHONY: signoff-bist signoff-bist-run signoff-work-bist signoff-extra-bist
