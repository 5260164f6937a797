# MEMORY SELF-TEST FAULT RUNS
# The fault bench starts the self-test through the register port and holds
# BIST_STATUS and BIST_FIRST_FAIL to the record that the reference model
# gives for each run in tests/bist/faults.txt. Our own macro models stand in
# for the kit's, each a good macro except the one instance that a run names.
# BIST_ROOT names the tree whose design file and RTL are taken.
BIST_ROOT       ?= .
BIST_DESIGN     ?= $(BIST_ROOT)/bist/design.json
BIST_FAULTS     ?= tests/bist/faults.txt
BIST_BENCH      := tests/bist/fault_tb.sv
BIST_RUN_DIR     = $(shell readlink -f $(BUILD))/bist_fault
BIST_RTL_FILES   = $(if $(wildcard $(BIST_DESIGN)),$(addprefix $(BIST_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BIST_DESIGN))))

# The kit's SRAM models are left out, since the fault models define the same
# modules. This list must be taken after tools/tools.mk.
BIST_SIM_MODELS := $(filter-out $(SRAM_DIR)/%,$(SIM_MODELS)) tests/bist/sram_fault_model.v

bist-fault-runs bist-fault-runs-test: SIM_MODELS = $(BIST_SIM_MODELS)

# $(1) the fault list, $(2) the work folder. Each run gives one line and
# every run is made; the command fails after them if any run failed. A run
# passes on the bench's verdict with the fault taken by exactly one macro,
# or by none in a run without a fault.
bist_fault_runs = test -f $(BIST_DESIGN) || { echo "bist-fault-runs: no design file $(BIST_DESIGN)"; exit 1; }; \
  runs=$$(awk '!/^\#/ {print $$1}' $(1)) && [ -n "$$runs" ] || { echo "bist-fault-runs: no runs in $(1)"; exit 1; }; \
  rm -rf $(2) && mkdir -p $(2) && failed=0 && \
  for run in $$runs; do \
    log=$(2)/$$run.log; \
    injection=$$(awk -v run=$$run '$$1 == run {for (i = 9; i <= NF; i++) printf "%s ", $$i}' $(1)); \
    $(call BENCH_SIM,fault_tb,$(BIST_RTL_FILES) $(BIST_BENCH),$$log,+fault=$$run +faults=$(1) $$injection); \
    status=$$?; \
    taken=$$(grep -c '^FAULT MODEL:' $$log); \
    wanted=$$(echo "$$injection" | grep -c 'fault_instance'); \
    kind=$$(echo "$$injection" | sed -n 's/.*+fault_kind=\([a-z_]*\).*/\1/p'); \
    instance=$$(echo "$$injection" | sed -n 's/.*+fault_instance=\([a-z_0-9]*\).*/\1/p'); \
    record=$$(sed -n 's/^RESULT [^ ]* //p' $$log); \
    result=; \
    [ "$$taken" = "$$wanted" ] || result="the fault went to $$taken macros; "; \
    $(call bench_verdict,$$log,$$status) \
      || result="$$result$$(grep -m 1 -E 'BENCH FAIL|assertion failed|%Error|$(SIM_ERROR_LINE)' $$log || tail -n 1 $$log)"; \
    result=$${result:+FAIL: $$result}; \
    result=$${result:-PASS}; \
    echo "$$run: $${kind:-no fault}$${instance:+ in $$instance}, $${record:-no record}: $$result"; \
    [ "$$result" = PASS ] || failed=$$((failed + 1)); \
  done; \
  [ $$failed -eq 0 ] || { echo "bist-fault-runs: $$failed runs failed"; exit 1; }

bist-fault-runs:
	@$(call bist_fault_runs,$(BIST_FAULTS),$(BIST_RUN_DIR)/runs)

# Three bad fault lists, each of one run, must each fail with their own
# message: a fault put into the neighbouring bank, an expected record with
# the wrong element, and a fault for an instance that does not exist.
BIST_TEST_DIR = $(BIST_RUN_DIR)/test

BIST_BAD_RUN_wrong_macro      := bank3_stuck_bit
BIST_BAD_EDIT_wrong_macro     := s/+fault_instance=u_bank3/+fault_instance=u_bank4/
BIST_BAD_MESSAGE_wrong_macro  := FAIL reads 010, expected 008

BIST_BAD_RUN_wrong_record     := map1_no_fall
BIST_BAD_EDIT_wrong_record    := s/ 890100c8 / 890300c8 /
BIST_BAD_MESSAGE_wrong_record := BIST_FIRST_FAIL reads 890100c8 .*, expected 890300c8

BIST_BAD_RUN_no_macro         := map1_coupling_set
BIST_BAD_EDIT_no_macro        := s/+fault_instance=u_map1/+fault_instance=u_map7/
BIST_BAD_MESSAGE_no_macro     := the fault went to 0 macros

BIST_BAD_LISTS := wrong_macro wrong_record no_macro

bist-fault-runs-test:
	@rm -rf $(BIST_TEST_DIR) && mkdir -p $(BIST_TEST_DIR)
	@$(foreach bad,$(BIST_BAD_LISTS),\
	  awk -v run=$(BIST_BAD_RUN_$(bad)) '$$1 == run' $(BIST_FAULTS) > $(BIST_TEST_DIR)/$(bad).good.txt; \
	  sed '$(BIST_BAD_EDIT_$(bad))' $(BIST_TEST_DIR)/$(bad).good.txt > $(BIST_TEST_DIR)/$(bad).txt; \
	  if cmp -s $(BIST_TEST_DIR)/$(bad).good.txt $(BIST_TEST_DIR)/$(bad).txt; then \
	    echo "bist-fault-runs-test: the $(bad) list is unchanged"; exit 1; fi; \
	  if ( $(call bist_fault_runs,$(BIST_TEST_DIR)/$(bad).txt,$(BIST_TEST_DIR)/$(bad)) ) > $(BIST_TEST_DIR)/$(bad).out 2>&1; then \
	    echo "bist-fault-runs-test: the $(bad) list passed"; exit 1; fi; \
	  grep -q "^$(BIST_BAD_RUN_$(bad)): .*: FAIL" $(BIST_TEST_DIR)/$(bad).out \
	    && cat $(BIST_TEST_DIR)/$(bad).out $(BIST_TEST_DIR)/$(bad)/*.log | grep -q -E '$(BIST_BAD_MESSAGE_$(bad))' \
	    || { tail -3 $(BIST_TEST_DIR)/$(bad).out; echo "bist-fault-runs-test: the $(bad) list failed for another reason"; exit 1; }; \
	  echo "bist-fault-runs-test: $(bad): $$(cat $(BIST_TEST_DIR)/$(bad).out $(BIST_TEST_DIR)/$(bad)/*.log | grep -m 1 -o -E '$(BIST_BAD_MESSAGE_$(bad))')";)

# The reference model's own tests run with the project's other model tests.
bist-model-test:
	python3 -m pytest -q tests/test_memory_test_model.py


.PHONY: bist-fault-runs bist-fault-runs-test bist-model-test
