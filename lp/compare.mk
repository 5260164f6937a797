include tools/lp_proofs.mk

# LOW-POWER DERIVATIVE AGAINST THE FUNCTIONAL ECO
# Both RTLs stand in one harness named slice_conceal, each copy with its
# modules renamed by a prefix. The derivative drives the testbench, and the
# harness stops at the first output that differs from the functional ECO's
# on an edge of clk or clk_cfg, or at the first access of one of the twelve
# macros that differs on a rising edge of clk (A_MEN, and the pins that the
# access takes). Every run of the main testbench and of the
# test-mode bench is made in Verilator, as the sign-off runs them. A run
# fails on a failed bench, a difference, or no end within LP_COMPARE_TIMEOUT.
LP_DESIGN          ?= lp/design.json
LP_SIGNOFF_EXTRA   ?= signoff/slice_conceal_feco.toml
LP_COMPARE_DIR     := $(BUILD)/lp_compare
LP_COMPARE_WORK    ?= $(LP_COMPARE_DIR)/$(basename $(notdir $(LP_DESIGN)))
LP_COMPARE_THREADS ?= 3
LP_COMPARE_TIMEOUT ?= 300
LP_HARNESS         := lp/compare/slice_conceal.sv

json_list = python3 -c 'import json, sys; value = json.load(open("$(1)")); [print(item) for item in $(2)]'
LP_BENCH_FILES     = $(shell $(call json_list,$(LP_DESIGN),value["bench"]["files"]))
LP_BENCH_TOP       = $(shell python3 -c 'import json; print(json.load(open("$(LP_DESIGN)"))["bench"]["top"])')
LP_BENCH_PLUSARGS  = $(call json_list,$(LP_DESIGN),value["bench"]["plusargs"])
LP_EXTRA_TOP      := memory_test_mode_tb
LP_EXTRA_FILES    := tb/memory_test_mode_tb.sv
LP_EXTRA_PLUSARGS  = python3 -c 'import tomllib; [print(args) for bench in tomllib.load(open("$(LP_SIGNOFF_EXTRA)", "rb"))["extra_bench"] \
  if bench["top"] == "$(LP_EXTRA_TOP)" for args in bench["plusargs"]]'

# BUILD
# $(1) the work folder, $(2) the bench's top, $(3) the bench's files
define lp_compare_build
	rm -rf $(1)/$(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL --top-module $(2) -j $(LP_COMPARE_THREADS) \
	  --Mdir $(1)/$(2) $(SIM_MODELS) -f $(1)/derivative/files.f -f $(1)/reference/files.f $(LP_HARNESS) $(3) \
	  > $(1)/$(2).build.log 2>&1 || { tail -20 $(1)/$(2).build.log; exit 1; }
endef

# RUNS
# $(1) the work folder, $(2) the bench's top, $(3) the command that lists the
# plusargs. Runs start from the project's root, where the testbench finds its
# cases, and the first clock's period is added last, as the sign-off does.
define lp_compare_runs
	@$(3) > $(1)/$(2).runs && [ -s $(1)/$(2).runs ] || { echo "lp-compare: no runs of $(2) listed"; exit 1; }
	@: > $(1)/$(2).pending; while read -r args; do \
	  log=$(1)/$(2).$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
	  start=$$(date +%s%N); \
	  timeout $(LP_COMPARE_TIMEOUT) $(1)/$(2)/V$(2) $$args +period_ns=$(CLK_PERIOD) > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 124 ]; then echo "$(2) $$args: no end within $(LP_COMPARE_TIMEOUT) s"; exit 1; fi; \
	  if grep -q 'port .* differs at' $$log; then grep -m 1 -o 'port .* differs at .*' $$log; \
	    echo "$(2) $$args: the derivative's outputs differ (status $$status)"; exit 1; fi; \
	  if grep -q 'macro .* differs at' $$log; then grep -m 1 -o 'macro .* differs at .*' $$log; \
	    echo "$(2) $$args: the derivative's macro accesses differ (status $$status)"; exit 1; fi; \
	  $(call listed_verdict,$$log,$$status,$$args) || { tail -5 $$log; echo "$(2) $$args: failed (status $$status)"; exit 1; }; \
	  verdict=passed; if $(call pending_run,$$args); then verdict="failed as listed"; echo "$$args" >> $(1)/$(2).pending; fi; \
	  echo "$(2) $$args: $$verdict, outputs and macro accesses equal, $$milliseconds ms"; \
	done < $(1)/$(2).runs
endef

# $(1) the work folder. The summary's count of runs and of those that tb/pending lists.
lp_compare_count = $$(cat $(1)/*.runs | wc -l) runs ($$(cat $(1)/*.pending | wc -l) failing the bench as listed in $(PENDING_FILE))

LP_COMPARE_INPUTS = $(LP_DESIGN) $(shell $(call json_list,$(LP_DESIGN),value["files"])) eco/design.json $(FECO_RTL_FILES) \
  $(LP_HARNESS) $(LP_BENCH_FILES) $(LP_EXTRA_FILES) scripts/lp_compare.py lp/compare.mk

lp-compare:
	rm -rf $(LP_COMPARE_WORK) && mkdir -p $(LP_COMPARE_WORK)
	cat $(LP_COMPARE_INPUTS) | sha256sum > $(LP_COMPARE_WORK)/inputs.sha256
	python3 scripts/lp_compare.py rename $(LP_DESIGN) lp_ $(LP_COMPARE_WORK)/derivative
	python3 scripts/lp_compare.py rename eco/design.json feco_ $(LP_COMPARE_WORK)/reference
	python3 scripts/lp_compare.py ports $(LP_HARNESS) $(LP_DESIGN) eco/design.json
	$(call lp_compare_build,$(LP_COMPARE_WORK),$(LP_BENCH_TOP),$(LP_BENCH_FILES))
	$(call lp_compare_build,$(LP_COMPARE_WORK),$(LP_EXTRA_TOP),$(LP_EXTRA_FILES))
	$(call lp_compare_runs,$(LP_COMPARE_WORK),$(LP_BENCH_TOP),$(LP_BENCH_PLUSARGS))
	$(call lp_compare_runs,$(LP_COMPARE_WORK),$(LP_EXTRA_TOP),$(LP_EXTRA_PLUSARGS))
	@echo "lp-compare: $(call lp_compare_count,$(LP_COMPARE_WORK)) with every output and macro access equal to the functional ECO's ($(LP_DESIGN))"

# One bad derivative acknowledges a register access one clk_cfg cycle late,
# which the testbench itself allows. The other reads map macro u_map2 in
# every cycle in which the map makes no access, which no output shows.
LP_COMPARE_BAD      := tests/lp/late_ack.json
LP_COMPARE_BAD_READ := tests/lp/idle_read.json

lp-compare-test:
	mkdir -p $(LP_COMPARE_DIR)
	! $(MAKE) --no-print-directory lp-compare LP_DESIGN=$(LP_COMPARE_BAD) > $(LP_COMPARE_DIR)/late_ack.out 2>&1
	grep -q 'port cfg_ack differs at' $(LP_COMPARE_DIR)/late_ack.out
	grep -q "the derivative's outputs differ" $(LP_COMPARE_DIR)/late_ack.out
	@grep -m 1 -o 'port cfg_ack differs at .*' $(LP_COMPARE_DIR)/late_ack.out
	! $(MAKE) --no-print-directory lp-compare LP_DESIGN=$(LP_COMPARE_BAD_READ) > $(LP_COMPARE_DIR)/idle_read.out 2>&1
	grep -q 'macro map.u_map2.u_macro pin A_MEN differs at' $(LP_COMPARE_DIR)/idle_read.out
	grep -q "the derivative's macro accesses differ" $(LP_COMPARE_DIR)/idle_read.out
	@grep -m 1 -o 'macro .* differs at .*' $(LP_COMPARE_DIR)/idle_read.out
	@echo "lp-compare-test: the late acknowledge and the idle map read were found"

.PHONY: lp-compare lp-compare-test

# GATE-LEVEL RESETS
# A final netlist runs the testbench in Verilator, with cells written from
# the kit's Liberty and every flop starting at random. The testbench holds
# both resets low from time zero, so a register takes its reset at a clock
# edge unless its reset net falls first, and a clock gate that stays closed
# in reset leaves its registers at their random start. Each reset run puts
# one reset alone in mid-traffic, and the case run checks the first picture.
NETLIST          ?= $(FECO_FINAL)/$(TOP).v
LP_RESET_DIR     ?= $(BUILD)/lp_reset
LP_RESET_RUNS    ?= test=core_reset test=cfg_reset,seed=3 test=case,case=basic_conceal
LP_RESET_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10 11 12
LP_RESET_TIMEOUT ?= 120
LP_CELL_LIB      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LP_MACRO_MODELS   = $(filter $(SRAM_DIR)/%,$(SIM_MODELS))
LP_BENCH_SIM_FILES = $(shell $(call json_list,eco/design.json,value["bench"]["files"]))

# The clock gating cell is described by a statetable, which the Liberty
# reader leaves out, so it has a model of its own.
$(LP_RESET_DIR)/cells.v: $(LP_CELL_LIB)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $(@D)/cells.log 2>&1 \
	  || { tail -20 $(@D)/cells.log; exit 1; }
	grep -q '^module sg13g2_sdfrbpq_1(' $@

lp-reset-check: $(LP_RESET_DIR)/cells.v
	@[ -f $(NETLIST) ] || { echo "lp-reset-check: no netlist $(NETLIST)"; exit 1; }
	rm -rf $(LP_RESET_DIR)/obj && mkdir -p $(LP_RESET_DIR)
	sha256sum $(NETLIST) > $(LP_RESET_DIR)/netlist.sha256
	start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --top-module slice_conceal_tb -j $(LP_COMPARE_THREADS) \
	  --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 --Mdir $(LP_RESET_DIR)/obj \
	  $(LP_RESET_DIR)/cells.v lp/compare/sg13g2_slgcp_1.sv $(LP_MACRO_MODELS) $(NETLIST) $(LP_BENCH_SIM_FILES) \
	  > $(LP_RESET_DIR)/build.log 2>&1 || { tail -20 $(LP_RESET_DIR)/build.log; exit 1; }; \
	echo "lp-reset-check: built in $$(( $$(date +%s) - start )) s"
	@failed=0; for run in $(LP_RESET_RUNS); do for seed in $(LP_RESET_SEEDS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(CLK_PERIOD)"; \
	  log=$(LP_RESET_DIR)/$$run.random$$seed.log; start=$$(date +%s%N); \
	  timeout $(LP_RESET_TIMEOUT) $(LP_RESET_DIR)/obj/Vslice_conceal_tb $$args +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $$log 2>&1; status=$$?; milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 124 ]; then echo "$$run, random start $$seed: no end within $(LP_RESET_TIMEOUT) s"; failed=$$((failed + 1)); \
	  elif $(call bench_verdict,$$log,$$status); then echo "$$run, random start $$seed: passed, $$milliseconds ms"; \
	  else echo "$$run, random start $$seed: FAILED (status $$status), $$(grep -m 1 -E 'BENCH FAIL|%Error' $$log)"; failed=$$((failed + 1)); fi; \
	done; done; \
	total=$$(( $(words $(LP_RESET_RUNS)) * $(words $(LP_RESET_SEEDS)) )); \
	if [ $$failed -ne 0 ]; then echo "lp-reset-check: $$failed of $$total runs failed on $(NETLIST)"; exit 1; fi; \
	echo "lp-reset-check: $$total runs passed on $(NETLIST)"

# The bad netlist has the read address port's skid flag behind a clock gate
# enabled by that flop's own reset net, so the flag keeps its random start
# through the power-up reset.
LP_RESET_BAD_FLOP := datapath.fetch.address_port.skid_valid

lp-reset-check-test: $(LP_RESET_DIR)/cells.v
	mkdir -p $(LP_RESET_DIR)/closed_gate
	python3 tests/lp/gate_flop.py $(NETLIST) $(LP_RESET_DIR)/closed_gate/$(TOP).v --flop $(LP_RESET_BAD_FLOP)
	! $(MAKE) --no-print-directory lp-reset-check NETLIST=$(LP_RESET_DIR)/closed_gate/$(TOP).v \
	  LP_RESET_DIR=$(LP_RESET_DIR)/closed_gate > $(LP_RESET_DIR)/closed_gate.out 2>&1
	@grep 'random start' $(LP_RESET_DIR)/closed_gate.out
	grep -q 'random start [0-9]*: FAILED (status [0-9]*), BENCH FAIL' $(LP_RESET_DIR)/closed_gate.out
	! grep -q 'no end within' $(LP_RESET_DIR)/closed_gate.out
	@echo "lp-reset-check-test: the skid flag behind a gate closed in reset failed $$(grep -c FAILED $(LP_RESET_DIR)/closed_gate.out) runs"

.PHONY: lp-reset-check lp-reset-check-test
