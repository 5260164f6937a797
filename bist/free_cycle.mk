# FREE CYCLE AROUND A_BIST_EN
# The macro's Liberty has no timing check on A_BIST_EN, so the design rests
# on the controller leaving no macro access at the edge that changes it, nor
# at the edges just before and after. tests/bist/free_cycle_check.sv is bound
# into both SRAM wrappers and fails a run in which A_MEN or A_BIST_MEN is high
# at one of those rising edges of clk. It is compiled into every run of this
# derivative's benches that the project makes: the twelve runs of its main
# testbench here, the comparison with the low-power derivative and the fault
# runs.
FREE_CYCLE_CHECK := tests/bist/free_cycle_check.sv tests/bist/free_cycle_bind.sv
FREE_CYCLE_DIR    = $(shell readlink -f $(BUILD))/bist_free_cycle
FREE_CYCLE_PATCH ?= tests/bist/controller_no_free_cycle.patch
FREE_CYCLE_WRAPPERS := 12

# $(1) the work folder, $(2) the design's files. Every run is made, and each
# must pass the bench with no failed check and carry the check's closing line
# from all twelve wrappers. The summary counts the changes of A_BIST_EN.
bist_free_cycle_runs = rm -rf $(1) && mkdir -p $(1) && failed=0 && \
  $(BIST_PLUSARGS) > $(1)/runs.txt && [ -s $(1)/runs.txt ] || { echo "bist-free-cycle: no runs listed"; exit 1; }; \
  while read -r args; do \
    log=$(1)/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
    $(call BENCH_SIM,$(BIST_BENCH_TOP),$(2) $(BIST_BENCH_FILES) $(FREE_CYCLE_CHECK),$$log,$$args +period_ns=$(CLK_PERIOD)); \
    status=$$?; \
    wrappers=$$(grep -c '^- free cycle check: .*without a free cycle$$' $$log); \
    changes=$$(sed -n 's/^- free cycle check: .* rose \([0-9]*\) and fell \([0-9]*\) times, \([0-9]*\) changes between.*/\1 \2 \3/p' $$log \
      | awk '{n += $$1 + $$2; m += $$3} END {printf "%d changes of A_BIST_EN, %d between edges", n, m}'); \
    if [ "$$wrappers" != $(FREE_CYCLE_WRAPPERS) ]; then result="FAIL: the check closed in $$wrappers of $(FREE_CYCLE_WRAPPERS) wrappers"; \
    elif $(call listed_verdict,$$log,$$status,$$args); then result=PASS; \
    else result="FAIL: $$(grep -m 1 -E 'free cycle check: A_BIST_EN|BENCH FAIL|assertion failed|$(SIM_ERROR_LINE)' $$log || tail -n 1 $$log)"; fi; \
    echo "$$args: $$changes: $$result"; \
    [ "$$result" = PASS ] || failed=$$((failed + 1)); \
  done < $(1)/runs.txt; \
  [ $$failed -eq 0 ] || { echo "bist-free-cycle: $$failed runs failed"; exit 1; }

bist-free-cycle:
	@$(call bist_free_cycle_runs,$(FREE_CYCLE_DIR)/original,$(BIST_SOURCES))
	@echo "bist-free-cycle: every run passed with the check bound into all twelve wrappers"

# The controller that raises A_BIST_EN with the first access of a test must
# fail the runs with the check's own message.
bist-free-cycle-test:
	$(call mutant_copy,$(FREE_CYCLE_DIR)/no_free_cycle,$(FREE_CYCLE_PATCH),$(call bist_source,bist_controller))
	@! ( $(call bist_free_cycle_runs,$(FREE_CYCLE_DIR)/no_free_cycle/runs,$(patsubst %/bist_controller.sv,$(FREE_CYCLE_DIR)/no_free_cycle/mutant/%/bist_controller.sv,$(BIST_SOURCES))) ) \
	  > $(FREE_CYCLE_DIR)/no_free_cycle.out 2>&1
	grep -q -r 'free cycle check: A_BIST_EN of .* rose at [0-9]* with a macro access at the edge after the change' \
	  $(FREE_CYCLE_DIR)/no_free_cycle/runs --include='*.log'
	@grep -h -m 1 -o 'free cycle check: A_BIST_EN of .*' $(FREE_CYCLE_DIR)/no_free_cycle/runs/*.log | head -1
	@echo "bist-free-cycle-test: $$(grep -c ': FAIL: ' $(FREE_CYCLE_DIR)/no_free_cycle.out) of $$(wc -l < $(FREE_CYCLE_DIR)/no_free_cycle/runs/runs.txt) runs failed on the controller without the free cycle"

# IN THE OTHER BENCHES
# The comparison harness renames the derivative's modules with the prefix
# bist_, so it takes a copy of the binds with the prefix.
FREE_CYCLE_COMPARE_BIND = $(BIST_COMPARE_DIR)/free_cycle_bind.sv

$(FREE_CYCLE_COMPARE_BIND): tests/bist/free_cycle_bind.sv
	mkdir -p $(@D)
	sed 's/^bind sram_/bind bist_sram_/' $< > $@

bist-compare: $(FREE_CYCLE_COMPARE_BIND)
bist-compare: SIM_MODELS += tests/bist/free_cycle_check.sv $(FREE_CYCLE_COMPARE_BIND)
bist-fault-runs bist-fault-runs-test: SIM_MODELS += $(FREE_CYCLE_CHECK)

# CI group, about half a minute.
ci-bist-free-cycle: bist-free-cycle bist-free-cycle-test
	@echo "ci-bist-free-cycle: 2 passed, 0 failed"

.PHONY: bist-free-cycle bist-free-cycle-test ci-bist-free-cycle
