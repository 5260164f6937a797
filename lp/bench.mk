# LOW-POWER DERIVATIVE SIMULATION
# The derivative's RTL only adds clock gates, so every output must move
# exactly as the functional-ECO revision's does. Each run of the released
# testbench and of the test-mode bench is made on both revisions with a trace
# of the ports, and the traces and FIGURE lines must agree.
LP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')
LP_BENCH_DIR  = $(shell readlink -f $(BUILD))/lp_bench
LP_COMPARE   ?= $(LP_BENCH_DIR)/compare
LP_FAULT      =

# $(1) the folder, $(2) the files, laid out flat under $(1)/rtl as RTL_SIM reads them
lp_copy = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(2) $(1)/rtl/

lp-port-compare:
	$(call lp_copy,$(LP_COMPARE)/eco,$(FECO_RTL_FILES))
	$(call lp_copy,$(LP_COMPARE)/lp,$(LP_RTL_FILES))
	$(LP_FAULT)
	@$(BENCH_PLUSARGS) | while read -r args; do \
	  name=$(LP_COMPARE)/$$(echo $$args | tr -d '+' | tr ' =' ',_'); \
	  for copy in eco lp; do \
	    $(call RTL_SIM,$(LP_COMPARE)/$$copy,$(MUTANT_TESTS)/port_trace.sv,$$name.$$copy.log,$$args +period_ns=$(CLK_PERIOD) +trace=$$name.$$copy.txt); \
	    status=$$?; \
	    $(call listed_verdict,$$name.$$copy.log,$$status,$$args) || { tail -5 $$name.$$copy.log; echo "$$args failed on the $$copy RTL"; exit 1; }; \
	    grep '^FIGURE' $$name.$$copy.log > $$name.$$copy.figures || true; \
	  done; \
	  cmp -s $$name.eco.figures $$name.lp.figures || { diff $$name.eco.figures $$name.lp.figures; echo "$$args: the figures differ"; exit 1; }; \
	  python3 $(MUTANT_TESTS)/compare_traces.py $$name.eco.txt $$name.lp.txt > $$name.compare; status=$$?; \
	  [ $$status -eq 3 ] || { cat $$name.compare; echo "$$args: the ports differ"; exit 1; }; \
	  echo "$$args: $$(cat $$name.compare)$$(sed 's/^FIGURE/,/' $$name.lp.figures | tr -d '\n')"; \
	done
	@for run in $(TEST_MODE_RUNS); do \
	  name=$(LP_COMPARE)/test_mode.$$run; \
	  for copy in eco lp; do \
	    args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(CLK_PERIOD) +trace=$$name.$$copy.txt"; \
	    $(call BENCH_SIM,memory_test_mode_tb,$(addprefix $(LP_COMPARE)/$$copy/rtl/,$(notdir $(LP_RTL_FILES))) $(TEST_MODE_BENCH) $(MUTANT_TESTS)/port_trace.sv,$$name.$$copy.log,$$args); \
	    status=$$?; \
	    $(call bench_verdict,$$name.$$copy.log,$$status) || { tail -5 $$name.$$copy.log; echo "test mode $$run failed on the $$copy RTL"; exit 1; }; \
	  done; \
	  python3 $(MUTANT_TESTS)/compare_traces.py $$name.eco.txt $$name.lp.txt > $$name.compare; status=$$?; \
	  [ $$status -eq 3 ] || { cat $$name.compare; echo "test mode $$run: the ports differ"; exit 1; }; \
	  echo "test mode $$run: $$(cat $$name.compare), $$(grep '^test mode:' $$name.lp.log)"; \
	done

# The bad copy takes the map's read words in the cycle of the read, one
# cycle before the macro's output has the word.
lp-port-compare-test:
	! $(MAKE) --no-print-directory lp-port-compare LP_COMPARE=$(LP_BENCH_DIR)/fault \
	  LP_FAULT="sed -i 's/(|map_read_done) || !rst_n/(|map_enable) || !rst_n/' $(LP_BENCH_DIR)/fault/lp/rtl/propagation_map.sv" \
	  > $(LP_BENCH_DIR)/fault.out 2>&1
	grep -q -F '(|map_enable) || !rst_n' $(LP_BENCH_DIR)/fault/lp/rtl/propagation_map.sv
	grep -q -E 'the ports differ|failed on the lp RTL|the figures differ' $(LP_BENCH_DIR)/fault.out
	@echo "lp-port-compare-test: $$(grep -m 1 -E 'the ports differ|failed on the lp RTL|the figures differ' $(LP_BENCH_DIR)/fault.out)"

# Both simulators run the test-mode bench on the derivative's RTL.
lp-bench-test-mode:
	$(call test_mode_runs,$(LP_BENCH_DIR)/test_mode,$(LP_RTL_FILES))

.PHONY: lp-port-compare lp-port-compare-test lp-bench-test-mode
