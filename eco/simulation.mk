# FUNCTIONAL ECO SIMULATION
include tools/feco_simulation.mk

FECO_NETLIST   ?= $(BUILD)/feco/final/$(TOP).v
FECO_SIM_DIR   := $(SIM_DIR)/feco
FECO_BENCH_DIR ?= $(BUILD)/feco_bench
FECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# A run passes on exit 0 with BENCH PASS as the last line of its own (the
# simulators' closing notes start with "- ") and no failure reported.
# Arguments: the log and the run's status.
bench_verdict = [ $(2) -eq 0 ] && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -q -i -E 'BENCH FAIL|assertion failed|%Error|$(SIM_ERROR_LINE)' $(1)

# TEST-MODE BENCH
# The bench sets the engine up through its ports, raises test_mode while
# the memories are in use, shifts and captures at random, then resets and
# checks what a reset must leave at the ports. The wrappers' assertions
# fail on a macro enabled in test mode. It runs on the ECO's RTL in the
# simulator and in Verilator, as the sign-off runs an extra bench.
TEST_MODE_BENCH := tb/memory_test_mode_tb.sv
TEST_MODE_RUNS  := seed=1 seed=2,windows=8 seed=3,windows=4
TEST_MODE_DIR   ?= $(FECO_BENCH_DIR)/test_mode

# $(1) the folder, $(2) the RTL files
define test_mode_runs
	rm -rf $(1) && mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module memory_test_mode_tb -j $(SIM_THREADS) \
	  --Mdir $(1)/verilator $(SIM_MODELS) $(2) $(TEST_MODE_BENCH) > $(1)/verilator_build.log 2>&1 \
	  || { tail -20 $(1)/verilator_build.log; exit 1; }
	@for run in $(TEST_MODE_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(CLK_PERIOD)"; \
	  $(call BENCH_SIM,memory_test_mode_tb,$(2) $(TEST_MODE_BENCH),$(1)/$$run.log,$$args); status=$$?; \
	  $(call bench_verdict,$(1)/$$run.log,$$status) || { tail -5 $(1)/$$run.log; echo "$$args failed in the simulator"; exit 1; }; \
	  $(1)/verilator/Vmemory_test_mode_tb $$args > $(1)/$$run.verilator.log 2>&1; status=$$?; \
	  $(call bench_verdict,$(1)/$$run.verilator.log,$$status) || { tail -5 $(1)/$$run.verilator.log; echo "$$args failed in Verilator"; exit 1; }; \
	  echo "$$args: $$(grep '^test mode:' $(1)/$$run.log), passed in both"; \
	done
endef

feco-bench-test-mode:
	$(call test_mode_runs,$(TEST_MODE_DIR),$(FECO_RTL_FILES))

# The bad copy has one wrapper driving A_MEN from its enable alone, and each
# simulator must stop it on the wrapper's assertion.
TEST_MODE_PATCH := tests/feco/store_enable_in_test_mode.patch

feco-bench-test-mode-test:
	rm -rf $(FECO_BENCH_DIR)/fault_rtl && mkdir -p $(FECO_BENCH_DIR)/fault_rtl
	cp --parents $(FECO_RTL_FILES) $(FECO_BENCH_DIR)/fault_rtl/
	patch --quiet --fuzz=0 -p1 -d $(FECO_BENCH_DIR)/fault_rtl < $(TEST_MODE_PATCH)
	! $(MAKE) --no-print-directory feco-bench-test-mode TEST_MODE_DIR=$(FECO_BENCH_DIR)/fault \
	  FECO_RTL_FILES="$(addprefix $(FECO_BENCH_DIR)/fault_rtl/,$(FECO_RTL_FILES))" TEST_MODE_RUNS=seed=1 \
	  > $(FECO_BENCH_DIR)/fault.out 2>&1
	grep -q '$(call SIM_ASSERTION_FAILED,sram_512x64.sv)' $(FECO_BENCH_DIR)/fault/seed=1.log
	grep -q '$(call SIM_ASSERTION_SCOPE,memory_test_mode_tb.dut.store.u_bank)' $(FECO_BENCH_DIR)/fault/seed=1.log
	$(FECO_BENCH_DIR)/fault/verilator/Vmemory_test_mode_tb +seed=1 +period_ns=$(CLK_PERIOD) \
	  > $(FECO_BENCH_DIR)/fault/seed=1.verilator.log 2>&1; [ $$? -ne 0 ]
	grep -q 'Assertion failed in memory_test_mode_tb.dut.store.u_bank' $(FECO_BENCH_DIR)/fault/seed=1.verilator.log
	@echo "feco-bench-test-mode-test: both simulators stopped the store's macro enabled in test mode"

# RELEASED BENCH ON THE ECO'S RTL
# Every run of the released testbench on a copy of the ECO's RTL laid out as
# rtl/, and on rtl/ itself: each must pass, with the same FIGURE lines.
feco-bench-functional:
	rm -rf $(FECO_BENCH_DIR)/functional && mkdir -p $(FECO_BENCH_DIR)/functional/eco/rtl
	cp $(FECO_RTL_FILES) $(FECO_BENCH_DIR)/functional/eco/rtl/
	@$(BENCH_PLUSARGS) | while read -r args; do \
	  name=$(FECO_BENCH_DIR)/functional/$$(echo $$args | tr -d '+' | tr ' =' ',_'); \
	  for copy in eco released; do \
	    if [ $$copy = eco ]; then root=$(FECO_BENCH_DIR)/functional/eco; else root=.; fi; \
	    $(call RTL_SIM,$$root,,$$name.$$copy.log,$$args +period_ns=$(CLK_PERIOD)); status=$$?; \
	    $(call listed_verdict,$$name.$$copy.log,$$status,$$args) || { tail -5 $$name.$$copy.log; echo "$$args failed on the $$copy RTL"; exit 1; }; \
	    grep '^FIGURE' $$name.$$copy.log > $$name.$$copy.figures || true; \
	  done; \
	  cmp -s $$name.eco.figures $$name.released.figures || { diff $$name.eco.figures $$name.released.figures; \
	    echo "$$args: the figures differ"; exit 1; }; \
	  verdict=passed; if $(call pending_run,$$args); then verdict="failed as listed"; fi; \
	  echo "$$args: $$verdict on both$$(sed 's/^FIGURE/,/' $$name.eco.figures | tr -d '\n')"; \
	done

# STAND-IN NETLIST
# A copy of the ECO's final netlist with the twelve enable gates put in by
# script, for work on the checks until the functional ECO's layout exists.
# Run a check on it with FECO_NETLIST=$(FECO_SIM_DIR)/stand_in.v.
feco-stand-in: $(FECO_SIM_DIR)/stand_in.v

$(FECO_SIM_DIR)/stand_in.v: $(ECO_GDS) tests/feco/stand_in_netlist.py
	mkdir -p $(@D)
	python3 tests/feco/stand_in_netlist.py $(ECO_NETLIST) $@

# MEMORIES OFF IN TEST MODE
# memory_off_tb shifts and captures with test_mode high from X and counts
# the cycles in which any macro's A_MEN is not low. Its activity from the
# first capture on is kept for the shift power.
MEMORY_OFF_RESET  := 4
MEMORY_OFF_SHIFTS := 1200
MEMORY_OFF_ARGS   := +reset_cycles=$(MEMORY_OFF_RESET) +windows=4 +shifts=$(MEMORY_OFF_SHIFTS) +seed=1
MEMORY_OFF_FROM   := $(shell echo $$(( ($(MEMORY_OFF_RESET) + $(MEMORY_OFF_SHIFTS) + 1) * 40000 )))
MEMORY_OFF_SCOPE  := memory_off_tb.dut
memory_off_sim = $(call NETLIST_SIM,memory_off_tb,$(1),$(2)/memory_off.log,$(MEMORY_OFF_ARGS) \
  $(call SIM_ACTIVITY,$(2)/memory_off.saif,$(MEMORY_OFF_SCOPE),$(MEMORY_OFF_FROM)))

memory-off-check-feco: $(FECO_NETLIST)
	mkdir -p $(FECO_SIM_DIR)
	$(call memory_off_sim,$(FECO_NETLIST),$(FECO_SIM_DIR))

memory-off-check-test: $(ECO_GDS)
	mkdir -p $(SIM_DIR)/eco
	! $(call memory_off_sim,$(ECO_NETLIST),$(SIM_DIR)/eco)
	grep -q "memory off check FAILED: a macro was enabled in [1-9]" $(SIM_DIR)/eco/memory_off.log
	@echo "memory-off-check-test: the ECO netlist enables its macros in test mode"

# SCAN AND RESET
# The functional ECO adds gates and no register, so its netlist must shift
# through as many flops as the base's.
scan-check-feco: $(FECO_NETLIST)
	mkdir -p $(FECO_SIM_DIR)
	$(call NETLIST_SIM,scan_shift_tb,$(FECO_NETLIST),$(FECO_SIM_DIR)/scan.log,$(scan_flops))

reset-x-check-feco: $(FECO_NETLIST)
	mkdir -p $(FECO_SIM_DIR)
	$(call NETLIST_SIM,reset_x_tb,$(FECO_NETLIST),$(FECO_SIM_DIR)/reset_final.log)

.PHONY: feco-bench-test-mode feco-bench-test-mode-test feco-bench-functional feco-stand-in
.PHONY: memory-off-check-feco memory-off-check-test scan-check-feco reset-x-check-feco

# SHIFT POWER
# Each revision's memory-off run gives its activity to every cell pin of its
# final netlist, which is read on its routed database at the typical corner
# in shift mode. The judge fails unless every macro pin took its activity
# from the run, and lets only antenna diodes go without.
FECO_RESULTS    ?= $(abspath $(LAYOUT_DIR))/results/ihp-sg13g2/$(TOP)/feco
SHIFT_POWER_DIR := $(BUILD)/feco/shift_power
POWER_CORNER    := typ_1p20V_25C

# $(1) the revision's folder, $(2) its results, $(3) its netlist, $(4) its
# memory-off run, $(5) a filter of the pins' activity (for the -test target).
# The shift SDC is read with the ECO's margins, which power does not use.
define power_session
	rm -rf $(SHIFT_POWER_DIR)/$(1) && mkdir -p $(SHIFT_POWER_DIR)/$(1)
	python3 scripts/saif_pins.py --netlist $(3) --top $(TOP) --saif $(4)/memory_off.saif --scope memory_off_tb/dut \
	  --output $(SHIFT_POWER_DIR)/$(1)/pins.saif --held $(SHIFT_POWER_DIR)/$(1)/held.txt > $(SHIFT_POWER_DIR)/$(1)/pins.txt
	$(if $(5),$(5) $(SHIFT_POWER_DIR)/$(1)/pins.saif > $(SHIFT_POWER_DIR)/$(1)/filtered.saif && \
	  mv $(SHIFT_POWER_DIR)/$(1)/filtered.saif $(SHIFT_POWER_DIR)/$(1)/pins.saif)
	printf '%s\n' "database $(2)/6_final.odb" "netlist $(3)" "activity $(SHIFT_POWER_DIR)/$(1)/pins.saif" \
	  "log $(4)/memory_off.log" > $(SHIFT_POWER_DIR)/$(1)/sources.txt
	REVISION=eco POWER_LIBS="$(call view_libs,$(POWER_CORNER))" POWER_DB=$(2)/6_final.odb POWER_SPEF=$(2)/6_final.spef \
	  POWER_SDC=constraints/shift.sdc POWER_SCOPE=memory_off_tb/dut POWER_SAIF=$(SHIFT_POWER_DIR)/$(1)/pins.saif \
	  POWER_DIR=$(abspath $(SHIFT_POWER_DIR))/$(1) $(LAYOUT_EXE) -threads 1 -exit scripts/shift_power.tcl \
	  > $(SHIFT_POWER_DIR)/$(1)/session.log 2>&1 || { tail -20 $(SHIFT_POWER_DIR)/$(1)/session.log; exit 1; }
endef

shift-power: memory-off-check-test memory-off-check-feco | $(FECO_RESULTS)/6_final.odb
	$(call power_session,eco,$(ECO_RESULTS),$(ECO_NETLIST),$(SIM_DIR)/eco)
	$(call power_session,feco,$(FECO_RESULTS),$(FECO_NETLIST),$(FECO_SIM_DIR))
	python3 scripts/shift_power.py --revision eco $(SHIFT_POWER_DIR)/eco --revision feco $(SHIFT_POWER_DIR)/feco \
	  --output $(BUILD)/feco/shift_power.txt

# The bad case drops every macro's A_MEN from the ECO's activity.
NO_ENABLE_FILTER := grep -v '^(A_MEN '

shift-power-test: memory-off-check-test
	$(call power_session,no_enable,$(ECO_RESULTS),$(ECO_NETLIST),$(SIM_DIR)/eco,$(NO_ENABLE_FILTER))
	! python3 scripts/shift_power.py --revision eco $(SHIFT_POWER_DIR)/no_enable --output $(SHIFT_POWER_DIR)/no_enable.txt \
	  > $(SHIFT_POWER_DIR)/no_enable.out 2>&1
	grep -q "shift power FAILED: eco: 12 macro pins not annotated from the activity" $(SHIFT_POWER_DIR)/no_enable.out
	@echo "shift-power-test: the activity without A_MEN was refused"

.PHONY: shift-power shift-power-test

# The simulation checks that a sign-off of the functional ECO runs after it
OWN_CHECKS_FECO += feco-bench-test-mode feco-bench-test-mode-test memory-off-check-feco memory-off-check-test \
  scan-check-feco reset-x-check-feco shift-power shift-power-test
