# METAL-ONLY REVISION AT GATE LEVEL
# The memory BIST derivative's gate-level checks on the metal-only
# revision's final netlist, as spare/checks.mk runs them on the spare-cell
# revision's, with the benches expecting its marker 0xB2. The reset from X
# reads the metal-only RTL's own synthesis (make meco-synth) beside the final
# netlist, since the layout was never synthesized from that RTL.
MECO_NETLIST       := $(MECO_FINAL)/$(TOP).v
MECO_SYNTH_NETLIST := $(MECO_SYNTH_DIR)/$(TOP).v
MECO_MARKER        := B2
meco_make           = $(call gate_level_make,$(1),$(MECO_FINAL),$(MECO_SYNTH_NETLIST),meco,+marker=$(MECO_MARKER),$(2))

# SELF-TEST
meco-gate-test: $(MECO_GDS)
	$(call meco_make,bist-gate-test)

# Beside the BIST failing cases, the spare-cell netlist read with this
# revision's marker must fail on it.
MECO_MARKER_BAD := $(BUILD)/meco_marker

meco-gate-test-test: $(MECO_GDS) $(SPARE_GDS)
	$(call meco_make,bist-gate-test-test)
	! $(call gate_level_make,bist-gate-test,$(SPARE_FINAL),$(SPARE_SYNTH_NETLIST),meco_marker,+marker=$(MECO_MARKER)) \
	  > $(MECO_MARKER_BAD).out 2>&1
	grep 'BIST_STATUS reads b1000000 without the marker b2' $(MECO_MARKER_BAD)_gate/clean/run.log
	@echo "meco-gate-test-test: the spare-cell netlist failed on the marker 0xB2"

.PHONY: meco-gate-test meco-gate-test-test

# RESETS
meco-reset-check-final: $(MECO_GDS)
	$(call bist_need,$(MECO_NETLIST))
	$(call revision_resets,$(MECO_NETLIST),$(BUILD)/meco_reset,$(MECO_MARKER))

meco-reset-check-final-test: $(MECO_GDS)
	$(call renamed_copy,$(MECO_NETLIST),$(BUILD)/meco_reset)
	$(call meco_make,bist-reset-check-final-test,BIST_NETLIST=$(BUILD)/meco_reset/renamed/$(TOP).v)
	$(call cfg_reset_fault,$(MECO_NETLIST),$(BUILD)/meco_reset/cfg_reset,$(MECO_MARKER))

.PHONY: meco-reset-check-final meco-reset-check-final-test

# SCAN, RESET FROM X AND MEMORIES OFF
scan-check-meco: $(MECO_GDS)
	$(call meco_make,scan-check-bist)

scan-check-meco-test: $(MECO_GDS)
	$(call meco_make,scan-check-bist-test)

reset-x-check-meco: $(MECO_GDS) meco-synth
	$(call meco_make,reset-x-check-bist)

reset-x-check-meco-test: $(MECO_GDS) meco-synth
	$(call meco_make,reset-x-check-bist-test)

memory-off-check-meco: $(MECO_GDS)
	$(call meco_make,memory-off-check-bist)

memory-off-check-meco-test: $(MECO_GDS)
	$(call meco_make,memory-off-check-bist-test)

.PHONY: scan-check-meco scan-check-meco-test reset-x-check-meco reset-x-check-meco-test
.PHONY: memory-off-check-meco memory-off-check-meco-test

# CLEAR AT GATE LEVEL
# The runs of the revision's main testbench that clear VECTOR_LATENCY_MAX,
# as its design file lists them, on a final netlist with the kit's cell and
# macro models. Each passes on the bench's verdict alone.
MECO_DESIGN        := meco/design.json
MECO_BENCH_TOP      = $(shell python3 -c 'import json; print(json.load(open("$(MECO_DESIGN)"))["bench"]["top"])')
MECO_BENCH_FILES    = $(shell $(call json_list,$(MECO_DESIGN),value["bench"]["files"]))
MECO_CLEAR_RUNS     = $(call json_list,$(MECO_DESIGN),value["bench"]["plusargs"] if "+clear=" in item)
MECO_CLEAR_COUNT   := 3
MECO_CLEAR_NETLIST ?= $(MECO_NETLIST)
MECO_CLEAR_DIR     ?= $(BUILD)/meco_clear/meco

# $(1) the netlist, $(2) the folder
define meco_clear_runs
	rm -rf $(2) && mkdir -p $(2)
	$(MECO_CLEAR_RUNS) > $(2)/runs
	@[ $$(wc -l < $(2)/runs) -eq $(MECO_CLEAR_COUNT) ] \
	  || { echo "$@: $$(wc -l < $(2)/runs) runs with +clear= in $(MECO_DESIGN), $(MECO_CLEAR_COUNT) expected"; exit 1; }
	@failed=0; while read -r args; do \
	  log=$(2)/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; start=$$(date +%s); \
	  $(call GATE_BENCH_SIM,$(MECO_BENCH_TOP),$(1) $(MECO_BENCH_FILES),$$log,$$args +period_ns=$(CLK_PERIOD)); \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  if $(call listed_verdict,$$log,$$status,$$args); then $(call pending_run,$$args) || echo "$$args: passed in $$seconds s"; \
	  else echo "$$args: FAILED (status $$status) in $$seconds s"; grep -m 3 'BENCH FAIL' $$log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); fi; \
	  grep -E '^clear (sweep|cut|[0-9]+ in mid-traffic)' $$log | sed 's/^/  /'; \
	done < $(2)/runs; \
	if [ $$failed -ne 0 ]; then echo "$@: $$failed of $(MECO_CLEAR_COUNT) runs failed on $(1)"; exit 1; fi; \
	echo "$@: $(MECO_CLEAR_COUNT) runs of $(MECO_BENCH_TOP) passed on $(1)"
endef

meco-clear-gate: $(MECO_GDS)
	$(call bist_need,$(MECO_CLEAR_NETLIST))
	$(call meco_clear_runs,$(MECO_CLEAR_NETLIST),$(MECO_CLEAR_DIR))

# The same runs on the spare-cell revision's netlist, which ignores the
# write, must each fail, and each on a check of VECTOR_LATENCY_MAX, beside
# the marker. tb/pending is not read here, so that a listed run counts
# among the failures that the check must find.
MECO_CLEAR_BAD := $(BUILD)/meco_clear/spare

meco-clear-gate-test: $(SPARE_GDS)
	$(call bist_need,$(SPARE_NETLIST))
	! $(MAKE) --no-print-directory meco-clear-gate MECO_GDS= MECO_CLEAR_NETLIST=$(SPARE_NETLIST) \
	  MECO_CLEAR_DIR=$(MECO_CLEAR_BAD) PENDING_FILE= > $(MECO_CLEAR_BAD).out 2>&1
	@grep -E '^\+|meco-clear-gate' $(MECO_CLEAR_BAD).out
	grep -q '$(MECO_CLEAR_COUNT) of $(MECO_CLEAR_COUNT) runs failed' $(MECO_CLEAR_BAD).out
	@for log in $(MECO_CLEAR_BAD)/*.log; do \
	  grep -m 1 'BENCH FAIL.*VECTOR_LATENCY_MAX' $$log || { echo "$@: $$log fails on no check of VECTOR_LATENCY_MAX"; exit 1; }; \
	done
	@echo "meco-clear-gate-test: every clear run failed on the spare-cell netlist, each on VECTOR_LATENCY_MAX"

.PHONY: meco-clear-gate meco-clear-gate-test
