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
  && ! grep -q -i -E 'BENCH FAIL|assertion failed|%Error|^ERROR' $(1)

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
	grep -q 'sram_512x64.sv:[0-9]*: .*immediate assertion failed' $(FECO_BENCH_DIR)/fault/seed=1.log
	grep -q 'Scope: memory_test_mode_tb.dut.store.u_bank' $(FECO_BENCH_DIR)/fault/seed=1.log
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
	    $(call bench_verdict,$$name.$$copy.log,$$status) || { tail -5 $$name.$$copy.log; echo "$$args failed on the $$copy RTL"; exit 1; }; \
	    grep '^FIGURE' $$name.$$copy.log > $$name.$$copy.figures || true; \
	  done; \
	  cmp -s $$name.eco.figures $$name.released.figures || { diff $$name.eco.figures $$name.released.figures; \
	    echo "$$args: the figures differ"; exit 1; }; \
	  echo "$$args: passed on both$$(sed 's/^FIGURE/,/' $$name.eco.figures | tr -d '\n')"; \
	done

.PHONY: feco-bench-test-mode feco-bench-test-mode-test feco-bench-functional
