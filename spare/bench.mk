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
	@failed=0; listed=0; while read -r args; do \
	  log=$(SPARE_BENCH_DIR)/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
	  $(call BENCH_SIM,$(SPARE_BENCH_TOP),$(call design_files,$(SPARE_BENCH_DESIGN)) $(SPARE_BENCH_FILES),$$log,$$args +period_ns=$(CLK_PERIOD)); \
	  status=$$?; \
	  if $(call listed_verdict,$$log,$$status,$$args); then \
	    if $(call pending_run,$$args); then listed=$$((listed + 1)); else echo "$$args: passed"; fi; \
	  else echo "$$args: FAILED (status $$status)"; grep -m 3 'BENCH FAIL' $$log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); fi; \
	done < $(SPARE_BENCH_DIR)/runs; \
	total=$$(wc -l < $(SPARE_BENCH_DIR)/runs); \
	if [ $$failed -ne 0 ]; then echo "spare-bench: $$failed of $$total runs failed on $(SPARE_BENCH_DESIGN)"; exit 1; fi; \
	note=; [ $$listed -eq 0 ] || note=", and the $$listed listed in $(PENDING_FILE) failed on the bench alone"; \
	echo "spare-bench: $$((total - listed)) runs of $(SPARE_BENCH_TOP) passed on $(SPARE_BENCH_DESIGN)$$note"

# The bad revision is a copy of the design file whose register file gives
# the marker 0xB3, which the testbench reads in BIST_STATUS.
SPARE_BENCH_BAD := $(BUILD)/spare_bench/bad

spare-bench-test:
	rm -rf $(SPARE_BENCH_BAD) && mkdir -p $(SPARE_BENCH_BAD)
	sed -e '$(SPARE_MARKER_SED)' spare/rtl/register_file.sv > $(SPARE_BENCH_BAD)/register_file.sv
	! cmp -s spare/rtl/register_file.sv $(SPARE_BENCH_BAD)/register_file.sv
	python3 -c 'import json; design = json.load(open("spare/design.json")); \
	  design["files"] = ["$(SPARE_BENCH_BAD)/register_file.sv" if name == "spare/rtl/register_file.sv" else name for name in design["files"]]; \
	  json.dump(design, open("$(SPARE_BENCH_BAD)/marker.json", "w"), indent=2)'
	! $(MAKE) --no-print-directory spare-bench SPARE_BENCH_DESIGN=$(SPARE_BENCH_BAD)/marker.json > $(SPARE_BENCH_BAD)/marker.out 2>&1
	grep -q 'BIST_STATUS .* reads 0xb3000000, expected 0xb1000000' $(SPARE_BENCH_BAD)/marker.out
	@grep -m 1 -o 'BENCH FAIL .*' $(SPARE_BENCH_BAD)/marker.out
	@grep 'spare-bench: ' $(SPARE_BENCH_BAD)/marker.out
	@echo "spare-bench-test: the marker 0xB3 failed the testbench"

.PHONY: spare-bench spare-bench-test
