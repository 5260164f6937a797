# FUNCTIONAL ECO MUTANTS
# Two survivors of the functional ECO's own mutant draw, 19 and 99, on
# copies of its RTL. The other four are those of the released draw.
FECO_MUTANT_DIR = $(shell readlink -f $(BUILD))/feco_mutants/$(MUTANT_SET)

feco-mutants: feco-mutant-map-window feco-mutant-map-macro feco-mutant-map-window-test feco-mutant-held-word \
  feco-mutant-held-word-test
	@echo "feco-mutants: 5 passed, 0 failed"

# MAP'S FETCH REGISTERS (99)
# The map and its copy with mutant 99 are proved equal at the unit's ports,
# with the four map macros cut out, scan_en and test_mode free and no other
# assumption than a reset at the start.
MAP_WINDOW_PATCH ?= $(MUTANT_TESTS)/feco_map_window.patch
MAP_WINDOW_FILES  = eco/rtl/propagation_map.sv

feco-mutant-map-window:
	$(call mutant_copy,$(FECO_MUTANT_DIR)/map_window,$(MAP_WINDOW_PATCH),$(MAP_WINDOW_FILES))
	sed -i 's/^module propagation_map (/module propagation_map_mutant (/' $(FECO_MUTANT_DIR)/map_window/mutant/$(MAP_WINDOW_FILES)
	cp $(MUTANT_TESTS)/feco_map_window.sby $(MUTANT_TESTS)/feco_map_window_proof.sv $(MUTANT_TESTS)/feco_stand_ins.v \
	  $(FECO_MUTANT_DIR)/map_window/
	$(call mutant_sby,$(FECO_MUTANT_DIR)/map_window,feco_map_window)

# The draw names fetch_macro as the mutated logic, so the proof is made
# again with that register alone loaded in every cycle.
feco-mutant-map-macro:
	$(MAKE) --no-print-directory feco-mutant-map-window MUTANT_SET=macro_only \
	  MAP_WINDOW_PATCH=$(MUTANT_TESTS)/feco_map_window_macro.patch

FECO_MUTANT_FAULT_DIR = $(shell readlink -f $(BUILD))/feco_mutants/fault

# The fault loads the fetch registers a cycle early, from the window of the
# entry before.
feco-mutant-map-window-test:
	! $(FAULT) feco-mutant-map-window MAP_WINDOW_PATCH=$(MUTANT_TESTS)/feco_map_window_fault.patch
	grep -q 'failed assertion feco_map_window_proof' $(FECO_MUTANT_FAULT_DIR)/map_window/feco_map_window.out
	@echo "feco-mutant-map-window-test: the proof failed on the early fetch registers"

# STORE BANK'S READ ENABLE (19)
# The mutant reads on every write of bank 3 alone, so its output register
# takes the written word. In functional mode nothing loads that word, and
# in test mode the capture flops behind the bank load it in place of the
# last read word. The test-mode bench runs with pictures of four to six
# rows, so that bank 3 is used, on the ECO's RTL and on a copy with the
# mutant, with a monitor in each store wrapper that holds its output in test
# mode to the word of its last read, and a trace of the ports. The target
# passes only where every run passes on the original and the monitor stops
# the mutant in every run. The runs are those in which bank 3 was read
# before its last write ahead of test mode.
HELD_WORD_PATCH ?= $(MUTANT_TESTS)/feco_store_read_enable.patch
HELD_WORD_RUNS  ?= seed=4,height=4 seed=2,height=5 seed=2,height=6
HELD_WORD_DIR    = $(FECO_MUTANT_DIR)/held_word
HELD_WORD_FILES  = $(TEST_MODE_BENCH) $(MUTANT_TESTS)/store_held_word_tb.sv $(MUTANT_TESTS)/held_word_monitor.sv \
  $(MUTANT_TESTS)/port_trace.sv

# The monitors report after the bench's last line, so their lines are set
# aside before the bench's verdict is read.
held_word_verdict = grep -v '^held word monitor:' $(1) > $(1).bench && $(call bench_verdict,$(1).bench,$(2))

feco-mutant-held-word:
	$(call mutant_copy,$(HELD_WORD_DIR),$(HELD_WORD_PATCH),$(FECO_RTL_FILES))
	@for run in $(HELD_WORD_RUNS); do \
	  name=$(HELD_WORD_DIR)/$$run; \
	  for copy in original mutant; do \
	    args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(CLK_PERIOD) +trace=$$name.$$copy.txt"; \
	    $(call BENCH_SIM,store_held_word_tb,$(addprefix $(HELD_WORD_DIR)/$$copy/,$(FECO_RTL_FILES)) $(HELD_WORD_FILES),$$name.$$copy.log,$$args); \
	    status=$$?; \
	    [ $$(grep -c '^held word monitor:' $$name.$$copy.log) -eq 8 ] \
	      || { tail -5 $$name.$$copy.log; echo "$$run: not 8 monitor reports on the $$copy copy"; exit 1; }; \
	    if $(call held_word_verdict,$$name.$$copy.log,$$status); then verdict=passed; else verdict=failed; fi; \
	    if [ $$copy = original ] && [ $$verdict = failed ]; then \
	      grep -m 3 -E 'BENCH FAIL|held word of' $$name.$$copy.log; echo "$$run: failed on the original"; exit 1; fi; \
	    if [ $$copy = mutant ]; then \
	      grep -q 'held word of .*u_bank3.* not the last read word' $$name.$$copy.log \
	        || { grep -m 3 -E 'BENCH FAIL|$(SIM_ERROR_LINE)' $$name.$$copy.log; echo "$$run: the monitor did not stop the mutant"; exit 1; }; fi; \
	    echo "$$run: $$verdict on the $$copy copy; bank 3: $$(grep '^held word monitor: .*u_bank3' $$name.$$copy.log | cut -d: -f3-)"; \
	  done; \
	  python3 $(MUTANT_TESTS)/compare_traces.py $$name.original.txt $$name.mutant.txt > $$name.compare; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$run: ports: $$(cat $$name.compare)"; \
	  elif [ $$status -eq 3 ]; then echo "$$run: ports: no difference"; \
	  else cat $$name.compare; exit 1; fi; \
	done
	@echo "feco-mutant-held-word: every run passed on the original, and the monitor stopped the mutant in each"

# The equal copy must pass every run, so the target must fail on it.
feco-mutant-held-word-test:
	! $(FAULT) feco-mutant-held-word HELD_WORD_PATCH= > $(FECO_MUTANT_FAULT_DIR)_held_word.out 2>&1
	grep -q 'the monitor did not stop the mutant' $(FECO_MUTANT_FAULT_DIR)_held_word.out
	@echo "feco-mutant-held-word-test: a copy without the mutant was not taken for a caught mutant"

.PHONY: feco-mutants feco-mutant-map-window feco-mutant-map-macro feco-mutant-map-window-test
.PHONY: feco-mutant-held-word feco-mutant-held-word-test

# STORE BANK'S READ ENABLE IN FUNCTIONAL MODE (19)
# The store and its copy with mutant 19 are proved equal at the unit's ports
# and macro pins, with test_mode held low and bank 3's read enable free to
# differ on writes. Each macro's output register is modelled: a read in both
# copies gives one shared free word, and the mutant's read on a write gives a
# free word of its own. Registers without a reset start equal in both copies.
STORE_READ_PATCH ?= $(MUTANT_TESTS)/feco_store_read_enable.patch
STORE_READ_FILES  = eco/rtl/motion_field_store.sv eco/rtl/sram_512x64.sv rtl/pipeline_register.sv
STORE_READ_DIR    = $(FECO_MUTANT_DIR)/store_read

feco-mutant-store-read:
	$(call mutant_copy,$(STORE_READ_DIR),$(STORE_READ_PATCH),$(STORE_READ_FILES))
	sed -i -e 's/\bmotion_field_store\b/motion_field_store_mutant/' -e 's/\bsram_512x64\b/sram_512x64_mutant/g' \
	  -e 's/\bpipeline_register\b/pipeline_register_mutant/g' $(addprefix $(STORE_READ_DIR)/mutant/,$(STORE_READ_FILES))
	cp $(MUTANT_TESTS)/feco_store_read.sby $(MUTANT_TESTS)/feco_store_read_proof.sv $(MUTANT_TESTS)/feco_store_stand_ins.v \
	  $(STORE_READ_DIR)/
	$(call mutant_sby,$(STORE_READ_DIR),feco_store_read)

# The fault also loads the bank output registers after a write, so that
# bank 3's written word reaches bank_data.
feco-mutant-store-read-test:
	! $(FAULT) feco-mutant-store-read STORE_READ_PATCH=$(MUTANT_TESTS)/feco_store_read_fault.patch
	grep -q 'failed assertion feco_store_read_proof' $(FECO_MUTANT_FAULT_DIR)/store_read/feco_store_read.out
	@echo "feco-mutant-store-read-test: the proof failed on the written word in bank_data"

# RELEASED SURVIVORS ON THIS REVISION'S SOURCES (23, 27, 90, 102)
# The functional ECO's draw leaves the four survivors of the released draw,
# so each proof and run is made again on the files that eco/design.json
# names. The tracker, register port, buffer and extrapolator files are those
# of rtl/, and a patch that doesn't apply to the named file fails. The map's
# file is the ECO's own, with test_mode free in its proof.
feco_source = $(filter %/$(1).sv,$(FECO_RTL_FILES))
FECO_RELEASED = $(MAKE) --no-print-directory MUTANT_SET=feco_released

feco-mutants-released: feco-mutant-released-tracker feco-mutant-released-port feco-mutant-released-map \
  feco-mutant-released-map-test feco-mutant-released-buffer feco-mutant-released-marks feco-mutant-released-timing
	@echo "feco-mutants-released: 7 passed, 0 failed"

feco-mutant-released-tracker:
	$(FECO_RELEASED) mutant-tracker TRACKER_FILES="$(call feco_source,slice_tracker) $(call feco_source,clock_gate)"

feco-mutant-released-port:
	$(FECO_RELEASED) mutant-port PORT_FILES="$(call feco_source,register_port) $(call feco_source,sync_2ff)"

feco-mutant-released-buffer:
	$(FECO_RELEASED) mutant-buffer BUFFER_FILES="$(call feco_source,pipeline_register)"

FECO_MARK_PATCH ?= $(MUTANT_TESTS)/feco_map_mark_index.patch
FECO_MARK_DIR    = $(FECO_MUTANT_DIR)/map_mark

feco-mutant-released-map:
	$(call mutant_copy,$(FECO_MARK_DIR),$(FECO_MARK_PATCH),$(call feco_source,propagation_map))
	sed -i 's/^module propagation_map (/module propagation_map_mutant (/' $(FECO_MARK_DIR)/mutant/$(call feco_source,propagation_map)
	cp $(MUTANT_TESTS)/feco_propagation_map.sby $(MUTANT_TESTS)/feco_propagation_map_proof.sv $(MUTANT_TESTS)/feco_stand_ins.v \
	  $(FECO_MARK_DIR)/
	$(call mutant_sby,$(FECO_MARK_DIR),feco_propagation_map)

feco-mutant-released-map-test:
	! $(FAULT) feco-mutant-released-map FECO_MARK_PATCH=$(MUTANT_TESTS)/feco_map_mark_index_fault.patch
	grep -q 'failed assertion feco_propagation_map_proof' $(FECO_MUTANT_FAULT_DIR)/map_mark/feco_propagation_map.out
	@echo "feco-mutant-released-map-test: the proof failed on the map that never loads its mark index"

feco-mutant-released-marks:
	$(MAKE) --no-print-directory mutant-marks RTL_FILES="$(FECO_RTL_FILES)" RUNS_DIR=$(shell readlink -f $(BUILD))/feco_mutant_runs

feco-mutant-released-timing:
	$(MAKE) --no-print-directory mutant-timing RTL_FILES="$(FECO_RTL_FILES)" RUNS_DIR=$(shell readlink -f $(BUILD))/feco_mutant_runs

.PHONY: feco-mutant-store-read feco-mutant-store-read-test feco-mutants-released feco-mutant-released-tracker
.PHONY: feco-mutant-released-port feco-mutant-released-buffer feco-mutant-released-map feco-mutant-released-map-test
.PHONY: feco-mutant-released-marks feco-mutant-released-timing
