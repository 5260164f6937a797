# FUNCTIONAL ECO PROOFS
# The test_mode gates are invisible to the sign-off's logic comparison, which
# holds test_mode low, so the final netlist is proved three ways:
# - feco-proof-rtl: equal to the new RTL with scan_en held low and test_mode
#   free, as the placed netlist is proved against the released RTL.
# - feco-proof-eco: equal to the ECO revision's final netlist with test_mode
#   held low. scan_en stays free, since both netlists have the same chains.
# - feco-proof-test-mode: with test_mode held high, equal to a copy of the ECO
#   revision's netlist whose macros have A_MEN tied low, so every A_MEN is low
#   and every other compare point is as in the ECO revision. scan_en is free.
# A proof passes only on the equivalence check's exit 0 with its verdict of
# equality. An undecided proof, a time-out or a crash fails.
FECO_SET    ?= proof
PROOF_DIR     = $(shell readlink -f $(BUILD))/feco_proofs/$(FECO_SET)
ECO_NETLIST  = $(ECO_FINAL)/$(TOP).v
MACRO_COUNT := 12

FECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

feco-proofs: feco-proof-rtl feco-proof-eco feco-proof-test-mode
	@echo "feco-proofs: 3 passed, 0 failed"

feco-proof-rtl: $(FECO_NETLIST)
	rm -rf $(PROOF_DIR)/rtl
	mkdir -p $(PROOF_DIR)/rtl/ref $(PROOF_DIR)/rtl/net $(PROOF_DIR)/rtl/source
	cp --parents $(FECO_RTL_FILES) $(PROOF_DIR)/rtl/source/
	$(call FECO_REFERENCE,$(PROOF_DIR)/rtl,$(FECO_RTL_FILES))
	python3 scripts/drop_ports.py $(FECO_NETLIST) $(PROOF_DIR)/rtl/net/net.v scan_out
	$(call FECO_RTL_JOB,$(PROOF_DIR)/rtl)
	$(call FECO_EQUIV,$(PROOF_DIR)/rtl)
	$(call FECO_PASSED,$(PROOF_DIR)/rtl,$@,scan_en=0,$(MACRO_COUNT))

feco-proof-eco: $(FECO_NETLIST) $(ECO_GDS)
	rm -rf $(PROOF_DIR)/eco
	mkdir -p $(PROOF_DIR)/eco/ref $(PROOF_DIR)/eco/net
	cp $(ECO_NETLIST) $(PROOF_DIR)/eco/ref/ref.v
	cp $(FECO_NETLIST) $(PROOF_DIR)/eco/net/net.v
	$(call FECO_NETLIST_JOB,$(PROOF_DIR)/eco,0)
	$(call FECO_EQUIV,$(PROOF_DIR)/eco)
	$(call FECO_PASSED,$(PROOF_DIR)/eco,$@,test_mode=0,$(MACRO_COUNT))

feco-proof-test-mode: $(FECO_NETLIST) $(ECO_GDS)
	rm -rf $(PROOF_DIR)/test_mode
	mkdir -p $(PROOF_DIR)/test_mode/ref $(PROOF_DIR)/test_mode/net
	python3 scripts/tie_pin.py $(ECO_NETLIST) $(PROOF_DIR)/test_mode/ref/ref.v A_MEN 0 $(MACROS) --expect $(MACRO_COUNT)
	cp $(FECO_NETLIST) $(PROOF_DIR)/test_mode/net/net.v
	$(call FECO_NETLIST_JOB,$(PROOF_DIR)/test_mode,1)
	$(call FECO_EQUIV,$(PROOF_DIR)/test_mode)
	$(call FECO_PASSED,$(PROOF_DIR)/test_mode,$@,test_mode=1,$(MACRO_COUNT))

# BAD INPUTS
# Each proof runs again on an input that is wrong at the A_MEN pins alone,
# and the test passes only where the proof fails at those pins:
# - the RTL proof on the ECO revision's netlist, whose A_MEN pins ignore
#   test_mode, so at least one must differ (the check stops at the first);
# - the ECO proof on a copy whose gate for bank 3 takes bank 4's enable;
# - the test-mode proof on the ECO revision's netlist, where all twelve differ.
FECO_FAULT     = $(MAKE) --no-print-directory FECO_SET=fault
FECO_FAULT_DIR = $(shell readlink -f $(BUILD))/feco_proofs/fault
MOVED_ENABLE   = $(FECO_FAULT_DIR)/moved_enable.v

feco-proofs-test: $(FECO_NETLIST) $(ECO_GDS)
	rm -rf $(FECO_FAULT_DIR)
	mkdir -p $(FECO_FAULT_DIR)
	! $(FECO_FAULT) feco-proof-rtl FECO_NETLIST=$(ECO_NETLIST)
	$(call FECO_DIFFERED,$(FECO_FAULT_DIR)/rtl,feco-proof-rtl,--pin A_MEN)
	python3 tests/feco/move_enable.py $(FECO_NETLIST) $(MOVED_ENABLE) store.u_bank3.u_macro store.u_bank4.u_macro
	! $(FECO_FAULT) feco-proof-eco FECO_NETLIST=$(MOVED_ENABLE)
	$(call FECO_DIFFERED,$(FECO_FAULT_DIR)/eco,feco-proof-eco,--pin A_MEN --at store.u_bank3.u_macro.A_MEN)
	! $(FECO_FAULT) feco-proof-test-mode FECO_NETLIST=$(ECO_NETLIST)
	$(call FECO_DIFFERED,$(FECO_FAULT_DIR)/test_mode,feco-proof-test-mode,--pin A_MEN --count $(MACRO_COUNT))
	@echo "feco-proofs-test: each of the 3 proofs failed at the A_MEN pins of its bad input"

.PHONY: feco-proofs feco-proof-rtl feco-proof-eco feco-proof-test-mode feco-proofs-test

# The proofs that a sign-off of the functional ECO runs after it
OWN_CHECKS_FECO += feco-proofs feco-proofs-test
