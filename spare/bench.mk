# MAIN TESTBENCH ON THE SPARE-CELL RTL
# Every run of the BIST derivative's main testbench, as its design file names
# them, on the RTL of another design file, in the simulator. Each run passes
# on the bench's verdict alone. The sign-off's bench group runs only the
# design of its own configuration, which the spare-cell revision does not
# have yet.
SPARE_BENCH_DESIGN ?= spare/design.json
SPARE_BENCH_DIR    ?= $(BUILD)/spare_bench/$(subst /,_,$(basename $(SPARE_BENCH_DESIGN)))

spare-bench:
	@test -f $(SPARE_BENCH_DESIGN) || { echo "$@: no design file $(SPARE_BENCH_DESIGN)"; exit 1; }
	rm -rf $(SPARE_BENCH_DIR) && mkdir -p $(SPARE_BENCH_DIR)
	@$(SPARE_BENCH_PLUSARGS) > $(SPARE_BENCH_DIR)/runs && [ -s $(SPARE_BENCH_DIR)/runs ] \
	  || { echo "$@: no runs listed in $(SPARE_REFERENCE)"; exit 1; }
	@failed=0; while read -r args; do \
	  log=$(SPARE_BENCH_DIR)/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
	  $(call BENCH_SIM,$(SPARE_BENCH_TOP),$(call design_files,$(SPARE_BENCH_DESIGN)) $(SPARE_BENCH_FILES),$$log,$$args +period_ns=$(CLK_PERIOD)); \
	  status=$$?; \
	  if $(call bench_verdict,$$log,$$status); then echo "$$args: passed"; \
	  else echo "$$args: FAILED (status $$status)"; grep -m 3 'BENCH FAIL' $$log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); fi; \
	done < $(SPARE_BENCH_DIR)/runs; \
	total=$$(wc -l < $(SPARE_BENCH_DIR)/runs); \
	if [ $$failed -ne 0 ]; then echo "spare-bench: $$failed of $$total runs failed on $(SPARE_BENCH_DESIGN)"; exit 1; fi; \
	echo "spare-bench: $$total runs of $(SPARE_BENCH_TOP) passed on $(SPARE_BENCH_DESIGN)"

.PHONY: spare-bench
