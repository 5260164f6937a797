# MEMORY BIST DERIVATIVE MUTANTS
# The survivors of the derivative's draw in the release 1.3 run, each on
# copies of the files that bist/design.json names. 27, 32 and 106 lie in
# files that the derivative takes from lp/rtl, so their proofs and runs are
# those of the low-power derivative's 22, 26 and 105, with every file taken
# from this design file and every run made on this derivative's own main
# testbench. 102 lies in the derivative's map and 111 in its collar.
BIST_MUTANT_ROOT = $(shell readlink -f $(BUILD))/bist_mutants
BIST_MUTANT_DIR  = $(BIST_MUTANT_ROOT)/$(MUTANT_SET)
BIST_MUTANT_RUNS = $(shell readlink -f $(BUILD))/bist_mutant_runs
BIST_SOURCES    := $(shell $(call json_list,bist/design.json,value["files"]))
BIST_BENCH_TOP  := $(shell python3 -c 'import json; print(json.load(open("bist/design.json"))["bench"]["top"])')
BIST_BENCH_FILES := $(shell $(call json_list,bist/design.json,value["bench"]["files"]))
BIST_PLUSARGS    = $(call json_list,bist/design.json,value["bench"]["plusargs"])
bist_source      = $(filter %/$(1).sv,$(BIST_SOURCES))

BIST_MUTANT_TARGETS = bist-mutant-map-window bist-mutant-map-macro bist-mutant-collar-proof bist-mutant-collar-gate bist-mutant-port \
  bist-mutant-port-fields bist-mutant-response bist-mutant-rules bist-mutant-timing
BIST_MUTANT_TESTS = bist-mutant-map-window-test bist-mutant-collar-proof-test bist-mutant-collar-gate-test bist-mutant-port-test \
  bist-mutant-response-test bist-mutant-rules-test bist-mutant-timing-test

# Each target prints its time, so the record can quote it. Every target is
# made, and the list of those that failed closes the output.
bist_each = failed=""; for target in $(1); do start=$$(date +%s); \
  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
  echo "$$target: $$(( $$(date +%s) - start )) s"; done; \
  if [ -n "$$failed" ]; then echo "$(2): failed:$$failed"; exit 1; fi

bist-mutants:
	@$(call bist_each,$(BIST_MUTANT_TARGETS),bist-mutants)
	@echo "bist-mutants: $(words $(BIST_MUTANT_TARGETS)) passed, 0 failed"

bist-mutants-test:
	@$(call bist_each,$(BIST_MUTANT_TESTS),bist-mutants-test)
	@echo "bist-mutants-test: $(words $(BIST_MUTANT_TESTS)) checks failed on their faults, as they must"

# RUNS OF THE MAIN TESTBENCH
# $(1) the folder that holds the copy's files, $(2) the monitors, $(3) the
# log, $(4) the plusargs. The free-cycle check is bound in every run.
bist_bench_run = $(call BENCH_SIM,$(BIST_BENCH_TOP),$(addprefix $(1)/,$(BIST_SOURCES)) $(BIST_BENCH_FILES) \
  $(FREE_CYCLE_CHECK) $(2),$(3),$(4) +period_ns=$(CLK_PERIOD))
bist_run_name = $$(echo $$args | tr -d '+' | tr ' =' ',_')

# MAP'S FETCH REGISTERS (102)
# The low-power derivative's proof with the self-test bus free and the
# collars inside both copies. The draw names fetch_macro, so that register
# alone is proved as well.
BIST_MAP_PATCH ?= $(MUTANT_TESTS)/bist_map_window.patch
BIST_MAP_FILES  = $(call bist_source,propagation_map) $(call bist_source,bist_collar)

bist-mutant-map-window:
	$(call mutant_copy,$(BIST_MUTANT_DIR)/map_window,$(BIST_MAP_PATCH),$(BIST_MAP_FILES))
	sed -i -e 's/^module propagation_map (/module propagation_map_mutant (/' -e 's/\bbist_collar\b/bist_collar_mutant/' \
	  $(addprefix $(BIST_MUTANT_DIR)/map_window/mutant/,$(BIST_MAP_FILES))
	cp $(MUTANT_TESTS)/bist_map_window.sby $(MUTANT_TESTS)/bist_map_proof.sv $(MUTANT_TESTS)/bist_stand_ins.v \
	  $(BIST_MUTANT_DIR)/map_window/
	$(call mutant_sby,$(BIST_MUTANT_DIR)/map_window,bist_map_window)

bist-mutant-map-macro:
	$(MAKE) --no-print-directory bist-mutant-map-window MUTANT_SET=macro_only BIST_MAP_PATCH=$(MUTANT_TESTS)/bist_map_window_macro.patch

# The fault loads the fetch registers a cycle early, from the window of the
# entry before.
bist-mutant-map-window-test:
	! $(MAKE) --no-print-directory bist-mutant-map-window MUTANT_SET=fault BIST_MAP_PATCH=$(MUTANT_TESTS)/bist_map_window_fault.patch
	grep -q 'failed assertion bist_map_proof' $(shell readlink -f $(BUILD))/bist_mutants/fault/map_window/bist_map_window.out
	@echo "bist-mutant-map-window-test: the proof failed on the early fetch registers"

# MAP COLLAR 2'S CLOCK GATE (111)
# With the inverted reset the gate of map collar 2 is open in every cycle
# outside a reset, so its address, pattern, expected and fail registers follow
# their inputs between tests. The enables load zero and A_BIST_EN stays low
# then, so the macro takes none of those pins, and the controller reads a
# fail bit only LATENCY cycles after its own read command. The proof puts the
# controller, repeater 10 and the collar beside a copy with the mutated
# collar, with the other eleven fail bits, the read word and every input
# free, and holds the controller's outputs and the collar's macro pins equal.
BIST_GATE_PROOF_PATCH ?= $(MUTANT_TESTS)/bist_collar_gate.patch
BIST_GATE_PROOF_FILES  = $(call bist_source,bist_controller) $(call bist_source,bist_repeater) \
  $(call bist_source,bist_collar) $(call bist_source,propagation_map)

bist-mutant-collar-proof:
	$(call mutant_copy,$(BIST_MUTANT_DIR)/collar_gate,$(BIST_GATE_PROOF_PATCH),$(BIST_GATE_PROOF_FILES))
	sed -i 's/\bbist_collar\b/bist_collar_mutant/' $(BIST_MUTANT_DIR)/collar_gate/mutant/$(call bist_source,bist_collar)
	cp $(MUTANT_TESTS)/bist_collar_gate.sby $(MUTANT_TESTS)/bist_collar_gate_proof.sv $(MUTANT_TESTS)/bist_stand_ins.v \
	  $(BIST_MUTANT_DIR)/collar_gate/
	$(call mutant_sby,$(BIST_MUTANT_DIR)/collar_gate,bist_collar_gate)

bist-mutant-collar-proof-test:
	! $(MAKE) --no-print-directory bist-mutant-collar-proof MUTANT_SET=fault BIST_GATE_PROOF_PATCH=$(MUTANT_TESTS)/bist_collar_gate_fault.patch
	grep -q 'failed assertion bist_collar_gate_proof' $(BIST_MUTANT_ROOT)/fault/collar_gate/bist_collar_gate.out
	@echo "bist-mutant-collar-proof-test: the proof failed on the collar whose gate never opens for a test"

# In a scan capture the mutant's collar registers load where the original
# holds them, which only the chains of a netlist show. The monitor bound
# into every collar fails a run where a register changes at an edge at which
# the gate must be shut. Every run must pass on the original with no change,
# the monitor must stop the mutant in map collar 2, and the port traces of
# the two copies are compared.
BIST_GATE_PATCH ?= $(MUTANT_TESTS)/bist_collar_gate.patch
BIST_GATE_DIR    = $(BIST_MUTANT_RUNS)/collar_gate

bist-mutant-collar-gate:
	$(call mutant_copy,$(BIST_GATE_DIR),$(BIST_GATE_PATCH),$(BIST_SOURCES))
	@{ $(BIST_PLUSARGS); } | { caught=0; runs=0; listed=0; while read -r args; do \
	  name=$(BIST_GATE_DIR)/$(bist_run_name); runs=$$((runs + 1)); \
	  if $(call pending_run,$$args); then listed=$$((listed + 1)); fi; \
	  for copy in original mutant; do \
	    $(call bist_bench_run,$(BIST_GATE_DIR)/$$copy,$(MUTANT_TESTS)/collar_gate_monitor.sv $(MUTANT_TESTS)/port_trace.sv,$$name.$$copy.log,$$args +trace=$$name.$$copy.txt); \
	    status=$$?; \
	    [ $$(grep -c '^- collar gate monitor:' $$name.$$copy.log) -eq 12 ] \
	      || { tail -3 $$name.$$copy.log; echo "$$args: not 12 monitor reports on the $$copy copy"; exit 1; }; \
	    if [ $$copy = original ]; then \
	      $(call listed_verdict,$$name.$$copy.log,$$status,$$args) \
	        || { grep -m 3 -E 'BENCH FAIL|collar gate monitor: reg|$(SIM_ERROR_LINE)' $$name.$$copy.log; echo "$$args: failed on the original"; exit 1; }; \
	    elif grep -q 'collar gate monitor: registers of .*map.g_collar.2..u_collar.* changed' $$name.$$copy.log \
	      && [ $$(grep -c 'collar gate monitor: registers of' $$name.$$copy.log) -eq 1 ]; then caught=$$((caught + 1)); \
	    else grep -m 3 -E 'collar gate monitor: reg|BENCH FAIL|$(SIM_ERROR_LINE)' $$name.$$copy.log; echo "$$args: the monitor did not stop the mutant"; exit 1; fi; \
	  done; \
	  python3 $(MUTANT_TESTS)/compare_traces.py $$name.original.txt $$name.mutant.txt > $$name.compare; status=$$?; \
	  if [ $$status -eq 0 ]; then ports="$$(cat $$name.compare)"; elif [ $$status -eq 3 ]; then ports="no difference"; \
	  else cat $$name.compare; exit 1; fi; \
	  echo "$$args: collar 2 $$(grep '^- collar gate monitor: .*map.g_collar.2.' $$name.mutant.log | sed 's/.*gate_monitor: //'); ports: $$ports"; \
	done; \
	note=; [ $$listed -eq 0 ] || note=" but the $$listed listed in $(PENDING_FILE), which failed on the bench alone"; \
	echo "bist-mutant-collar-gate: the monitor stopped the mutant in $$caught of $$runs runs, and every run passed on the original$$note"; }

bist-mutant-collar-gate-test:
	mkdir -p $(BIST_MUTANT_RUNS)
	! $(MAKE) --no-print-directory bist-mutant-collar-gate BIST_MUTANT_RUNS=$(BIST_MUTANT_RUNS)/fault BIST_GATE_PATCH= \
	  > $(BIST_MUTANT_RUNS)/fault_collar_gate.out 2>&1
	grep -q 'the monitor did not stop the mutant' $(BIST_MUTANT_RUNS)/fault_collar_gate.out
	@echo "bist-mutant-collar-gate-test: a copy without the mutant was not taken for a caught mutant"

# REGISTER PORT'S HELD ADDRESS (106)
# The low-power derivative's proof of 105, the same mutation, on the files
# that bist/design.json names, with its faults.
BIST_LP_PROOF = $(MAKE) --no-print-directory LP_RTL_FILES="$(BIST_SOURCES)"

bist-mutant-port:
	$(BIST_LP_PROOF) lp-mutant-port LP_MUTANT_DIR=$(BIST_MUTANT_ROOT)/port

bist-mutant-port-fields:
	$(BIST_LP_PROOF) lp-mutant-port LP_MUTANT_DIR=$(BIST_MUTANT_ROOT)/fields LP_PORT_PATCH=$(MUTANT_TESTS)/lp_port_held_fields.patch

bist-mutant-port-test:
	! $(BIST_LP_PROOF) lp-mutant-port LP_MUTANT_DIR=$(BIST_MUTANT_ROOT)/port_fault LP_PORT_PATCH=$(MUTANT_TESTS)/lp_port_held_address_fault.patch
	grep -q 'failed assertion lp_register_port_proof.address_equal' $(BIST_MUTANT_ROOT)/port_fault/port/lp_register_port.out
	@echo "bist-mutant-port-test: the proof failed on the port that never loads held_address"

# WRITE UNIT'S RESPONSE PORT (27)
# The low-power derivative's proof of 22 on this design file's files. It
# holds where no write response arrives while the port holds one that waits,
# which the write monitor checks with the mark monitor in every run of this
# derivative's main testbench.
bist-mutant-response:
	$(BIST_LP_PROOF) lp-mutant-response LP_MUTANT_DIR=$(BIST_MUTANT_ROOT)/response

bist-mutant-response-test:
	! $(BIST_LP_PROOF) lp-mutant-response LP_MUTANT_DIR=$(BIST_MUTANT_ROOT)/response_fault \
	  LP_RESPONSE_PATCH=$(MUTANT_TESTS)/lp_response_skid_fault.patch
	grep -q 'failed assertion lp_response_port_proof' $(BIST_MUTANT_ROOT)/response_fault/response/lp_response_port.out
	@echo "bist-mutant-response-test: the proof failed on the port that misses its first response"

BIST_RULES_PATCH ?=
BIST_RULES_DIR    = $(BIST_MUTANT_RUNS)/rules

bist-mutant-rules:
	$(call mutant_copy,$(BIST_RULES_DIR),$(BIST_RULES_PATCH),$(BIST_SOURCES))
	@$(BIST_PLUSARGS) | while read -r args; do \
	  log=$(BIST_RULES_DIR)/$(bist_run_name).log; \
	  $(call bist_bench_run,$(BIST_RULES_DIR)/mutant,$(MUTANT_TESTS)/mark_monitor.sv $(MUTANT_TESTS)/lp_write_monitor.sv,$$log,$$args); \
	  status=$$?; \
	  if $(call rules_verdict,$$log,$$status,$$args) && grep -q 'mark monitor: .* 0 cycles of waiting' $$log \
	    && grep -q 'write monitor: .*, 0 broken rules' $$log; then \
	    echo "$$args: $$(grep -o 'mark monitor: .*' $$log); $$(grep -o 'write monitor: .*' $$log)"; \
	  else grep -m 3 -E 'mark waited|write unit waited|no write outstanding|was due|waited|BENCH FAIL|$(SIM_ERROR_LINE)' $$log; \
	    echo "bist-mutant-rules: $$args failed (status $$status)"; exit 1; fi; \
	done
	@echo "bist-mutant-rules: no mark waited and no rule of the write unit broke in any run"

bist-mutant-rules-test:
	mkdir -p $(BIST_MUTANT_RUNS)
	! $(MAKE) --no-print-directory bist-mutant-rules BIST_MUTANT_RUNS=$(BIST_MUTANT_RUNS)/fault_count \
	  BIST_RULES_PATCH=$(MUTANT_TESTS)/lp_write_count_fault.patch > $(BIST_MUTANT_RUNS)/fault_count.out 2>&1
	grep -q -r 'a write response arrived while the response port held one that waited' $(BIST_MUTANT_RUNS)/fault_count/rules --include='*.log'
	@echo "bist-mutant-rules-test: the write monitor found the skid of a miscounting write unit"

# EXTRAPOLATOR'S IN-FLIGHT FLAG (32)
# Not equal to the original, as 26 of the low-power draw: every run of the
# main testbench and queue_timing on both copies with a trace of the
# outputs. The target fails unless some traces differ while every run
# passes.
BIST_TIMING_PATCH ?= $(MUTANT_TESTS)/lp_extrapolator_in_flight.patch
BIST_TIMING_DIR    = $(BIST_MUTANT_RUNS)/timing

bist-mutant-timing:
	$(call mutant_copy,$(BIST_TIMING_DIR),$(BIST_TIMING_PATCH),$(BIST_SOURCES))
	@{ $(BIST_PLUSARGS); echo +test=queue_timing; } | { differing=0; listed=0; while read -r args; do \
	  name=$(BIST_TIMING_DIR)/$(bist_run_name); \
	  if $(call pending_run,$$args); then listed=$$((listed + 1)); fi; \
	  for copy in original mutant; do \
	    $(call bist_bench_run,$(BIST_TIMING_DIR)/$$copy,$(MUTANT_TESTS)/port_trace.sv,$$name.$$copy.log,$$args +trace=$$name.$$copy.txt); \
	    status=$$?; \
	    $(call listed_verdict,$$name.$$copy.log,$$status,$$args) || { echo "bist-mutant-timing: $$args failed on the $$copy copy"; exit 1; }; \
	  done; \
	  if python3 $(MUTANT_TESTS)/compare_traces.py $$name.original.txt $$name.mutant.txt > $$name.compare; then \
	    differing=$$((differing + 1)); echo "$$args: $$(cat $$name.compare)"; \
	  elif [ $$? -ne 3 ]; then cat $$name.compare; exit 1; fi; \
	done; \
	if [ $$differing -eq 0 ]; then echo "bist-mutant-timing: no port difference in any run"; exit 1; fi; \
	note=; [ $$listed -eq 0 ] || note=" but the $$listed listed in $(PENDING_FILE), which failed on the bench alone"; \
	echo "bist-mutant-timing: the ports differ in $$differing runs, and every run passed on both copies$$note"; }

bist-mutant-timing-test:
	mkdir -p $(BIST_MUTANT_RUNS)
	! $(MAKE) --no-print-directory bist-mutant-timing BIST_MUTANT_RUNS=$(BIST_MUTANT_RUNS)/fault BIST_TIMING_PATCH= \
	  > $(BIST_MUTANT_RUNS)/fault_timing.out 2>&1
	grep -q 'no port difference in any run' $(BIST_MUTANT_RUNS)/fault_timing.out
	@echo "bist-mutant-timing-test: two equal copies showed no difference"

.PHONY: bist-mutants bist-mutants-test $(BIST_MUTANT_TARGETS) $(BIST_MUTANT_TESTS)
