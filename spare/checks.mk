include tools/gate_level.mk

# SPARE-CELL REVISION AT GATE LEVEL
# The memory BIST derivative's gate-level checks on this revision's final
# netlist and database, each in a make of its own with the BIST variables
# pointed at the revision's final folder and at work folders of its own.
# The revision's layout is the prerequisite here, so the inner make is given
# no BIST layout to build.
SPARE_NETLIST       := $(SPARE_FINAL)/$(TOP).v
SPARE_SYNTH_NETLIST := $(SPARE_SYNTH_DIR)/$(TOP).v

# The BIST recipes give the fault and reset benches no plusargs of their
# own, so the marker and any other plusarg are put after the bench in its
# file list. That list is written into the simulator's argument file, which
# takes plusargs as its command line does. SIM_NAME_NOTE lets the bench
# verdict pass over the simulator's closing warning on the spare tie cells'
# net names (tools/README.rst).
# $(1) the target, $(2) the final folder, $(3) the synthesized netlist,
# $(4) the stem of the work folders, $(5) the benches' plusargs, $(6) more
# settings
gate_level_make = $(MAKE) --no-print-directory $(1) BIST_GDS= BIST_FINAL=$(2) BIST_FINAL_RESULTS=$(abspath $(2)) \
  BIST_NETLIST=$(2)/$(TOP).v BIST_SYNTH_NETLIST=$(3) BIST_SIM_DIR=$(BUILD)/$(4)_sim BIST_GATE_DIR=$(BUILD)/$(4)_gate \
  BIST_RESET_DIR=$(BUILD)/$(4)_reset BIST_SHIFT_POWER=$(BUILD)/$(4)_sim/shift_power \
  BIST_BENCH="$(BIST_BENCH) $(5)" BIST_RESET_TB="$(BIST_RESET_TB) $(5)" SIM_NAME_NOTE=1 $(6)

SPARE_MARKER := B1
spare_make    = $(call gate_level_make,$(1),$(SPARE_FINAL),$(SPARE_SYNTH_NETLIST),spare,+marker=$(SPARE_MARKER),$(2))

# SELF-TEST
spare-gate-test: $(SPARE_GDS)
	$(call spare_make,bist-gate-test)

spare-gate-test-test: $(SPARE_GDS)
	$(call spare_make,bist-gate-test-test)

.PHONY: spare-gate-test spare-gate-test-test

# RESETS
# The locked bench with each reset alone in mid-traffic and an access at the
# first clk_cfg edge after it, then the self-test reset bench: rst_cfg_n
# alone in the middle of a test, which must run on to DONE with its record,
# and rst_n after it and in the middle of another, each with a read whose
# request stands when the reset ends. These netlists name the output net of
# each spare tie cell after the cell, which Verilator refuses, so the locked
# bench runs on a copy with those nets renamed and nothing else changed. The
# reset bench runs on the final netlist itself.
# $(1) the final netlist, $(2) the folder
define renamed_copy
	mkdir -p $(2)/renamed
	python3 scripts/alias_nets.py $(1) $(2)/renamed/$(TOP).v
endef

# $(1) the final netlist, $(2) the folder, $(3) the marker
define revision_resets
	$(call renamed_copy,$(1),$(2))
	$(MAKE) --no-print-directory lp-reset-check NETLIST=$(2)/renamed/$(TOP).v LP_RESET_DIR=$(2)/locked
	$(MAKE) --no-print-directory bist-reset-self-test NETLIST=$(1) LOG=$(2)/self_test.log \
	  BIST_RESET_TB="$(BIST_RESET_TB) +marker=$(3)" SIM_NAME_NOTE=1
	@grep -E '^(rst_cfg_n|rst_n) .*(first access|DONE rose|checks failed)' $(2)/self_test.log
endef

spare-reset-check-final: $(SPARE_GDS)
	$(call bist_need,$(SPARE_NETLIST))
	$(call revision_resets,$(SPARE_NETLIST),$(BUILD)/spare_reset,$(SPARE_MARKER))

# The bad netlist for rst_cfg_n takes the reset of the self-test's first-fail
# flag from that pin, so the record of the first failing read is lost in the
# reset and taken again from a later read.
CFG_RESET_BAD_FLOP := memory_test.first_valid

# $(1) the netlist, $(2) the folder, $(3) the marker
define cfg_reset_fault
	rm -rf $(2) && mkdir -p $(2)
	sed '/\\$(subst .,\.,$(CFG_RESET_BAD_FLOP))\$$_DFF[A-Z0-9_]* /,/;/ s/\.RESET_B([^)]*)/.RESET_B(rst_cfg_n)/' \
	  $(1) > $(2)/$(TOP).v
	! cmp -s $(1) $(2)/$(TOP).v
	! $(MAKE) --no-print-directory bist-reset-self-test NETLIST=$(2)/$(TOP).v LOG=$(2)/self_test.log \
	  BIST_RESET_TB="$(BIST_RESET_TB) +marker=$(3)" SIM_NAME_NOTE=1 > $(2)/run.out 2>&1
	grep -q 'BIST_FIRST_FAIL after rst_cfg_n in the test reads [0-9a-f]*, expected 80010000' $(2)/self_test.log
	@grep -m 1 -o 'BIST_FIRST_FAIL after rst_cfg_n in the test reads .*' $(2)/self_test.log
	@echo "$@: the first-fail flag reset by rst_cfg_n lost the record"
endef

# The BIST failing cases run on the renamed copy, given last so that it takes
# the place of the final netlist.
spare-reset-check-final-test: $(SPARE_GDS)
	$(call renamed_copy,$(SPARE_NETLIST),$(BUILD)/spare_reset)
	$(call spare_make,bist-reset-check-final-test,BIST_NETLIST=$(BUILD)/spare_reset/renamed/$(TOP).v)
	$(call cfg_reset_fault,$(SPARE_NETLIST),$(BUILD)/spare_reset/cfg_reset,$(SPARE_MARKER))

# The BIST derivative runs the same bench in bist-reset-check-final, and
# this is its failing case for rst_cfg_n.
bist-cfg-reset-test: $(BIST_LAYOUT)
	$(call bist_need,$(BIST_NETLIST))
	$(call cfg_reset_fault,$(BIST_NETLIST),$(BIST_RESET_DIR)/cfg_reset,B1)

.PHONY: spare-reset-check-final spare-reset-check-final-test bist-cfg-reset-test

# SCAN, RESET FROM X AND MEMORIES OFF
scan-check-spare: $(SPARE_GDS)
	$(call spare_make,scan-check-bist)

scan-check-spare-test: $(SPARE_GDS)
	$(call spare_make,scan-check-bist-test)

reset-x-check-spare: $(SPARE_GDS)
	$(call spare_make,reset-x-check-bist)

reset-x-check-spare-test: $(SPARE_GDS)
	$(call spare_make,reset-x-check-bist-test)

memory-off-check-spare: $(SPARE_GDS)
	$(call spare_make,memory-off-check-bist)

memory-off-check-spare-test: $(SPARE_GDS)
	$(call spare_make,memory-off-check-bist-test)

.PHONY: scan-check-spare scan-check-spare-test reset-x-check-spare reset-x-check-spare-test
.PHONY: memory-off-check-spare memory-off-check-spare-test

# SELF-TEST POWER FROM A KNOWN STATE
# The gate-level self-test starts from X, and the registers that no reset
# reaches stay unknown through the test, which the power session counts as
# idle (a mean unknown share of 48.4% of the time over the nets on
# bist-route7). Here the clean run first shifts random data through the
# chains for SPARE_FLUSH_CYCLES clk_cfg cycles, more than the longest chain,
# and then asserts both resets, so that every flop is known when the test
# starts. The judge reads the share of the test window that the nets spend
# unknown and fails above SPARE_UNKNOWN_LIMIT percent.
SPARE_FLUSH_CYCLES  ?= 1400
SPARE_UNKNOWN_LIMIT := 1.0
SPARE_POWER_DIR      = $(BUILD)/spare_power_gate/clean
SPARE_POWER_ARGS     = +marker=$(SPARE_MARKER) +flush_cycles=$(SPARE_FLUSH_CYCLES)
SPARE_POWER_TITLE   := Memory self-test power after a scan flush and both resets, typical corner (1.20 V, 25 C), clk at 120 MHz and clk_cfg at 50 MHz (constraints/func.sdc)
unknown_share        = python3 scripts/unknown_share.py --limit $(SPARE_UNKNOWN_LIMIT) $(1)

spare-self-test-power: $(SPARE_GDS)
	$(call gate_level_make,bist-gate-test,$(SPARE_FINAL),$(SPARE_SYNTH_NETLIST),spare_power,$(SPARE_POWER_ARGS),BIST_GATE_TITLE="$(SPARE_POWER_TITLE)")
	grep -E '^scan flush' $(SPARE_POWER_DIR)/run.log
	@$(call unknown_share,$(SPARE_POWER_DIR)/power/pins.txt) > $(SPARE_POWER_DIR)/unknown.txt; status=$$?; \
	  cat $(SPARE_POWER_DIR)/unknown.txt; exit $$status

# The bad input is spare-gate-test's run from X.
spare-self-test-power-test: spare-gate-test
	! $(call unknown_share,$(BUILD)/spare_gate/clean/power/pins.txt) > $(BUILD)/spare_gate/clean/unknown.txt
	cat $(BUILD)/spare_gate/clean/unknown.txt
	grep -q '^unknown share FAILED' $(BUILD)/spare_gate/clean/unknown.txt
	@echo "spare-self-test-power-test: the run from X was refused"

.PHONY: spare-self-test-power spare-self-test-power-test
