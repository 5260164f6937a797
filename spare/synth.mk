include tools/spare.mk

# SPARE-CELL SYNTHESIS
# The BIST derivative's synthesis, in a make of its own at the final limits,
# with the script that keeps both tie cells of every marker bit. The
# metal-only ECO's RTL is synthesized the same way, only to count what the
# change would cost as new logic; its layout will come from the spare-cell
# revision's by a metal change.
SPARE_SYNTH_DIR ?= $(BUILD)/spare_synth
MECO_SYNTH_DIR  ?= $(BUILD)/meco_synth

# $(1) the design file, $(2) the synthesis folder
define spare_synth
	@test -f $(1) || { echo "$@: no design file $(1)"; exit 1; }
	REVISION=eco $(MAKE) --no-print-directory synth SYNTH_DIR=$(2) STAMP_DIR=$(2)_stamps \
	  RTL_FILES="$(call design_files,$(1))" SYNTH_SCRIPT=$(SPARE_SYNTH_SCRIPT)
endef

spare-synth:
	$(call spare_synth,spare/design.json,$(SPARE_SYNTH_DIR))

meco-synth:
	$(call spare_synth,meco/design.json,$(MECO_SYNTH_DIR))

# MARKER TIE CELLS
# Both tie cells of every marker bit stand in the netlist under their RTL
# names, the one that the value selects feeds the logic of the bit's
# read-data register, and the other drives nothing.
SPARE_TIES_TEST := $(BUILD)/spare_ties_test

spare-ties: spare-synth
	python3 scripts/marker_ties.py $(SPARE_SYNTH_DIR)/$(TOP).v --value B1

meco-ties: meco-synth
	python3 scripts/marker_ties.py $(MECO_SYNTH_DIR)/$(TOP).v --value B2

# The spare-cell netlist is read once with the ECO's value, whose bits 0 and
# 1 take the other cells, and once from a copy without one tie cell.
spare-ties-test: spare-synth
	rm -rf $(SPARE_TIES_TEST) && mkdir -p $(SPARE_TIES_TEST)
	! python3 scripts/marker_ties.py $(SPARE_SYNTH_DIR)/$(TOP).v --value B2 > $(SPARE_TIES_TEST)/value.out
	grep -q 'registers.marker.g_bit\[0\].u_low drives no logic of registers.reg_read_data\[24\]' $(SPARE_TIES_TEST)/value.out
	grep -q 'registers.marker.g_bit\[1\].u_low, which the value leaves unused, drives' $(SPARE_TIES_TEST)/value.out
	sed '/^  sg13g2_tielo \\registers.marker.g_bit\[5\].u_low /,/);/d' $(SPARE_SYNTH_DIR)/$(TOP).v > $(SPARE_TIES_TEST)/$(TOP).v
	! cmp -s $(SPARE_SYNTH_DIR)/$(TOP).v $(SPARE_TIES_TEST)/$(TOP).v
	! python3 scripts/marker_ties.py $(SPARE_TIES_TEST)/$(TOP).v --value B1 > $(SPARE_TIES_TEST)/missing.out
	grep -q 'no instance registers.marker.g_bit\[5\].u_low' $(SPARE_TIES_TEST)/missing.out
	@grep -h 'marker_ties: ' $(SPARE_TIES_TEST)/value.out $(SPARE_TIES_TEST)/missing.out | grep -v problems
	@echo "spare-ties-test: the wrong value and the missing tie cell were found"

.PHONY: spare-synth meco-synth spare-ties meco-ties spare-ties-test
