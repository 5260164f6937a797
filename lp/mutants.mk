# LOW-POWER DERIVATIVE MUTANTS
# The survivors of the derivative's own mutant draw, each on copies of the
# files that lp/design.json names. 30, 105, 101, 19 and 26 repeat the proofs
# and runs of the released and functional-ECO survivors. 22 and 112 sit in
# skid registers that the derivative gates, and are proved equal under rules
# of their inputs that a monitor holds in every bench run.
LP_MUTANT_DIR  = $(shell readlink -f $(BUILD))/lp_mutants/$(MUTANT_SET)
LP_MUTANT_RUNS = $(shell readlink -f $(BUILD))/lp_mutant_runs
lp_source      = $(filter %/$(1).sv,$(LP_RTL_FILES))

# Each target prints its time, so the record can quote it.
lp_timed = start=$$(date +%s); $(MAKE) --no-print-directory $(1) || exit 1; \
  echo "$(1): $$(( $$(date +%s) - start )) s"

LP_MUTANT_TARGETS = lp-mutant-tracker lp-mutant-port lp-mutant-port-fields lp-mutant-map-window lp-mutant-map-macro \
  lp-mutant-store-read lp-mutant-held-word lp-mutant-timing lp-mutant-mark-stage lp-mutant-response lp-mutant-rules
LP_MUTANT_TESTS = lp-mutant-tracker-test lp-mutant-port-test lp-mutant-map-window-test lp-mutant-store-read-test \
  lp-mutant-held-word-test lp-mutant-timing-test lp-mutant-mark-stage-test lp-mutant-response-test lp-mutant-rules-test

lp-mutants:
	@for target in $(LP_MUTANT_TARGETS); do $(call lp_timed,$$target); done
	@echo "lp-mutants: $(words $(LP_MUTANT_TARGETS)) passed, 0 failed"

lp-mutants-test:
	@for target in $(LP_MUTANT_TESTS); do $(call lp_timed,$$target); done
	@echo "lp-mutants-test: $(words $(LP_MUTANT_TESTS)) checks failed on their faults, as they must"

# TRACKER'S FREE SLOT (30)
lp-mutant-tracker:
	$(MAKE) --no-print-directory mutant-tracker MUTANT_SET=lp TRACKER_PATCH=$(MUTANT_TESTS)/lp_tracker_free_slot.patch \
	  TRACKER_FILES="$(call lp_source,slice_tracker) $(call lp_source,clock_gate)"

lp-mutant-tracker-test:
	! $(MAKE) --no-print-directory mutant-tracker MUTANT_SET=lp_fault TRACKER_PATCH=$(MUTANT_TESTS)/lp_tracker_free_slot_fault.patch \
	  TRACKER_FILES="$(call lp_source,slice_tracker) $(call lp_source,clock_gate)"
	grep -qF '$(MUTANT_NOT_EQUAL)' $(call mutant_equiv_out,$(shell readlink -f $(BUILD))/mutants/lp_fault/tracker,original)
	@echo "lp-mutant-tracker-test: the equivalence check found the fault"

# REGISTER PORT'S HELD ADDRESS (105)
# The port's proof of the released draw with scan_en free and the clock
# gates as latches. The draw names held_address, and the whole block of held
# fields is proved as well.
LP_PORT_PATCH ?= $(MUTANT_TESTS)/lp_port_held_address.patch
LP_PORT_FILES  = $(call lp_source,register_port) $(call lp_source,sync_2ff)

lp-mutant-port:
	$(call mutant_copy,$(LP_MUTANT_DIR)/port,$(LP_PORT_PATCH),$(LP_PORT_FILES))
	sed -i 's/^module register_port (/module register_port_mutant (/' $(LP_MUTANT_DIR)/port/mutant/$(call lp_source,register_port)
	cp $(MUTANT_TESTS)/lp_register_port.sby $(MUTANT_TESTS)/lp_register_port_proof.sv $(MUTANT_TESTS)/lp_clock_gate.v \
	  $(LP_MUTANT_DIR)/port/
	$(call mutant_sby,$(LP_MUTANT_DIR)/port,lp_register_port)

lp-mutant-port-fields:
	$(MAKE) --no-print-directory lp-mutant-port MUTANT_SET=fields LP_PORT_PATCH=$(MUTANT_TESTS)/lp_port_held_fields.patch

lp-mutant-port-test:
	! $(MAKE) --no-print-directory lp-mutant-port MUTANT_SET=fault LP_PORT_PATCH=$(MUTANT_TESTS)/lp_port_held_address_fault.patch
	grep -q 'failed assertion lp_register_port_proof.address_equal' $(shell readlink -f $(BUILD))/lp_mutants/fault/port/lp_register_port.out
	@echo "lp-mutant-port-test: the proof failed on the port that never loads held_address"

# MAP'S FETCH REGISTERS (101)
# The functional ECO's proof wrapper fits the derivative's map, whose ports
# are the same.
LP_MAP_PATCH ?= $(MUTANT_TESTS)/lp_map_window.patch

lp-mutant-map-window:
	$(call mutant_copy,$(LP_MUTANT_DIR)/map_window,$(LP_MAP_PATCH),$(call lp_source,propagation_map))
	sed -i 's/^module propagation_map (/module propagation_map_mutant (/' $(LP_MUTANT_DIR)/map_window/mutant/$(call lp_source,propagation_map)
	cp $(MUTANT_TESTS)/lp_map_window.sby $(MUTANT_TESTS)/feco_map_window_proof.sv $(MUTANT_TESTS)/feco_stand_ins.v \
	  $(LP_MUTANT_DIR)/map_window/
	$(call mutant_sby,$(LP_MUTANT_DIR)/map_window,lp_map_window)

lp-mutant-map-macro:
	$(MAKE) --no-print-directory lp-mutant-map-window MUTANT_SET=macro_only LP_MAP_PATCH=$(MUTANT_TESTS)/lp_map_window_macro.patch

lp-mutant-map-window-test:
	! $(MAKE) --no-print-directory lp-mutant-map-window MUTANT_SET=fault LP_MAP_PATCH=$(MUTANT_TESTS)/lp_map_window_fault.patch
	grep -q 'failed assertion feco_map_window_proof' $(shell readlink -f $(BUILD))/lp_mutants/fault/map_window/lp_map_window.out
	@echo "lp-mutant-map-window-test: the proof failed on the early fetch registers"

# STORE BANK'S READ ENABLE (19)
# The functional-mode proof of the functional ECO, on the derivative's store
# with its clock gates turned into enables and scan_en held low. The proof
# took 607 s alone, and did not end within 1,200 s beside two whole
# sign-offs in the first release 1.2 run, so its time-out is 3,600 s.
LP_STORE_PATCH ?= $(MUTANT_TESTS)/lp_store_read_enable.patch
LP_STORE_FILES  = $(call lp_source,motion_field_store) $(call lp_source,sram_512x64) $(call lp_source,pipeline_register)

lp-mutant-store-read:
	$(call mutant_copy,$(LP_MUTANT_DIR)/store_read,$(LP_STORE_PATCH),$(LP_STORE_FILES))
	sed -i -e 's/\bmotion_field_store\b/motion_field_store_mutant/' -e 's/\bsram_512x64\b/sram_512x64_mutant/g' \
	  -e 's/\bpipeline_register\b/pipeline_register_mutant/g' $(addprefix $(LP_MUTANT_DIR)/store_read/mutant/,$(LP_STORE_FILES))
	cp $(MUTANT_TESTS)/lp_store_read.sby $(MUTANT_TESTS)/lp_store_read_proof.sv $(MUTANT_TESTS)/feco_store_stand_ins.v \
	  $(MUTANT_TESTS)/lp_clock_gate.v $(LP_MUTANT_DIR)/store_read/
	$(call mutant_sby,$(LP_MUTANT_DIR)/store_read,lp_store_read)

lp-mutant-store-read-test:
	! $(MAKE) --no-print-directory lp-mutant-store-read MUTANT_SET=fault LP_STORE_PATCH=$(MUTANT_TESTS)/lp_store_read_fault.patch
	grep -q 'failed assertion lp_store_read_proof' $(shell readlink -f $(BUILD))/lp_mutants/fault/store_read/lp_store_read.out
	@echo "lp-mutant-store-read-test: the proof failed on the written word in bank_data"

# The functional ECO's held-word runs in test mode, on the derivative.
LP_HELD_WORD = $(MAKE) --no-print-directory feco-mutant-held-word FECO_RTL_FILES="$(LP_RTL_FILES)"

lp-mutant-held-word:
	$(LP_HELD_WORD) FECO_MUTANT_DIR=$(LP_MUTANT_DIR) HELD_WORD_PATCH=$(MUTANT_TESTS)/lp_store_read_enable.patch

lp-mutant-held-word-test:
	mkdir -p $(LP_MUTANT_RUNS)
	! $(LP_HELD_WORD) FECO_MUTANT_DIR=$(shell readlink -f $(BUILD))/lp_mutants/fault HELD_WORD_PATCH= \
	  > $(LP_MUTANT_RUNS)/fault_held_word.out 2>&1
	grep -q 'the monitor did not stop the mutant' $(LP_MUTANT_RUNS)/fault_held_word.out
	@echo "lp-mutant-held-word-test: a copy without the mutant was not taken for a caught mutant"

# EXTRAPOLATOR'S IN-FLIGHT FLAG (26)
LP_TIMING = $(MAKE) --no-print-directory mutant-timing RTL_FILES="$(LP_RTL_FILES)"

lp-mutant-timing:
	$(LP_TIMING) RUNS_DIR=$(LP_MUTANT_RUNS) TIMING_PATCH=$(MUTANT_TESTS)/lp_extrapolator_in_flight.patch

lp-mutant-timing-test:
	mkdir -p $(LP_MUTANT_RUNS)
	! $(LP_TIMING) RUNS_DIR=$(LP_MUTANT_RUNS)/fault TIMING_PATCH= > $(LP_MUTANT_RUNS)/fault_timing.out 2>&1
	grep -q 'no port difference in any run' $(LP_MUTANT_RUNS)/fault_timing.out
	@echo "lp-mutant-timing-test: two equal copies showed no difference"

# MARK STAGE'S SKID GATE (112)
# The inverted gate never loads the skid word. The stage is proved equal to
# its mutant where the map takes every mark that is offered, and its in_ready
# is proved to stay high, which the response proof assumes.
LP_MARK_STAGE_PATCH ?= $(MUTANT_TESTS)/lp_mark_stage_gate.patch
LP_MARK_STAGE_FILES  = $(call lp_source,pipeline_register) $(call lp_source,slice_conceal)

lp-mutant-mark-stage:
	$(call mutant_copy,$(LP_MUTANT_DIR)/mark_stage,$(LP_MARK_STAGE_PATCH),$(LP_MARK_STAGE_FILES))
	sed -i 's/^module pipeline_register #(/module pipeline_register_mutant #(/' \
	  $(LP_MUTANT_DIR)/mark_stage/mutant/$(call lp_source,pipeline_register)
	cp $(MUTANT_TESTS)/lp_mark_stage.sby $(MUTANT_TESTS)/lp_mark_stage_proof.sv $(MUTANT_TESTS)/lp_clock_gate.v \
	  $(LP_MUTANT_DIR)/mark_stage/
	$(call mutant_sby,$(LP_MUTANT_DIR)/mark_stage,lp_mark_stage)

lp-mutant-mark-stage-test:
	! $(MAKE) --no-print-directory lp-mutant-mark-stage MUTANT_SET=fault LP_MARK_STAGE_PATCH=$(MUTANT_TESTS)/lp_mark_stage_fault.patch
	grep -q 'failed assertion lp_mark_stage_proof' $(shell readlink -f $(BUILD))/lp_mutants/fault/mark_stage/lp_mark_stage.out
	@echo "lp-mutant-mark-stage-test: the proof failed on the stage that misses its first word"

# WRITE UNIT'S RESPONSE PORT (22)
# The inverted skid load leaves a wrong skid word, which is read only where a
# response arrives while the port holds the 24th one of a macroblock that
# waits for its mark slot or its pending entry. The port is proved equal to
# its mutant where that never happens, which the write monitor holds.
LP_RESPONSE_PATCH ?= $(MUTANT_TESTS)/lp_response_skid.patch
LP_RESPONSE_FILES  = $(call lp_source,pipeline_register) $(call lp_source,write_unit)

lp-mutant-response:
	$(call mutant_copy,$(LP_MUTANT_DIR)/response,$(LP_RESPONSE_PATCH),$(LP_RESPONSE_FILES))
	sed -i 's/^module pipeline_register #(/module pipeline_register_mutant #(/' \
	  $(LP_MUTANT_DIR)/response/mutant/$(call lp_source,pipeline_register)
	cp $(MUTANT_TESTS)/lp_response_port.sby $(MUTANT_TESTS)/lp_response_port_proof.sv $(MUTANT_TESTS)/lp_clock_gate.v \
	  $(LP_MUTANT_DIR)/response/
	$(call mutant_sby,$(LP_MUTANT_DIR)/response,lp_response_port)

lp-mutant-response-test:
	! $(MAKE) --no-print-directory lp-mutant-response MUTANT_SET=fault LP_RESPONSE_PATCH=$(MUTANT_TESTS)/lp_response_skid_fault.patch
	grep -q 'failed assertion lp_response_port_proof' $(shell readlink -f $(BUILD))/lp_mutants/fault/response/lp_response_port.out
	@echo "lp-mutant-response-test: the proof failed on the port that misses its first response"

# RULES OF THE TWO PROOFS
# Every sign-off run of the testbench on the derivative, with the mark monitor
# in the map and the write monitor in the write unit. The write monitor fails
# a run where the response port would use its skid word, and also holds the
# rules of the unit's inputs that keep it from doing so.
LP_RULES_PATCH ?=
LP_RULES_DIR    = $(LP_MUTANT_RUNS)/rules

# The monitors report after the bench's last line, so their lines are set
# aside before the bench's verdict is read.
rules_verdict = grep -v -E '^(mark|write) monitor:' $(1) > $(1).bench && $(call listed_verdict,$(1).bench,$(2),$(3))

lp-mutant-rules: RTL_FILES = $(LP_RTL_FILES)
lp-mutant-rules:
	$(call mutant_copy,$(LP_RULES_DIR),$(LP_RULES_PATCH),$(LP_RTL_FILES))
	@$(BENCH_PLUSARGS) | while read -r args; do \
	  log=$(LP_RULES_DIR)/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
	  $(call RTL_SIM,$(LP_RULES_DIR)/mutant,$(MUTANT_TESTS)/mark_monitor.sv $(MUTANT_TESTS)/lp_write_monitor.sv,$$log,$$args +period_ns=$(CLK_PERIOD)); \
	  status=$$?; \
	  if ! { $(call rules_verdict,$$log,$$status,$$args); } || ! grep -q 'mark monitor: .* 0 cycles of waiting' $$log \
	    || ! grep -q 'write monitor: .*, 0 broken rules' $$log; then \
	    grep -m 3 -E 'mark waited|write unit waited|no write outstanding|was due|BENCH FAIL' $$log; echo "lp-mutant-rules: $$args failed (status $$status)"; exit 1; fi; \
	  echo "$$args: $$(grep -o 'mark monitor: .*' $$log); $$(grep -o 'write monitor: .*' $$log)"; \
	done
	@echo "lp-mutant-rules: no mark waited and no rule of the write unit broke in any run"

# The map that is ready one cycle in four makes marks wait at the map, and
# the write unit that completes a macroblock at its 23rd response makes the
# response port wait with no pending entry while responses keep coming.
lp-mutant-rules-test:
	mkdir -p $(LP_MUTANT_RUNS)
	! $(MAKE) --no-print-directory lp-mutant-rules LP_MUTANT_RUNS=$(LP_MUTANT_RUNS)/fault_map \
	  LP_RULES_PATCH=$(MUTANT_TESTS)/lp_map_mark_ready_fault.patch > $(LP_MUTANT_RUNS)/fault_map.out 2>&1
	grep -q -r 'a mark waited for the map' $(LP_MUTANT_RUNS)/fault_map/rules --include='*.log'
	! $(MAKE) --no-print-directory lp-mutant-rules LP_MUTANT_RUNS=$(LP_MUTANT_RUNS)/fault_count \
	  LP_RULES_PATCH=$(MUTANT_TESTS)/lp_write_count_fault.patch > $(LP_MUTANT_RUNS)/fault_count.out 2>&1
	grep -q -r 'a write response arrived while the response port held one that waited' $(LP_MUTANT_RUNS)/fault_count/rules --include='*.log'
	@echo "lp-mutant-rules-test: the mark monitor found the waits of a slow map, and the write monitor the skid of a miscounting unit"

.PHONY: lp-mutants lp-mutants-test $(LP_MUTANT_TARGETS) $(LP_MUTANT_TESTS)
