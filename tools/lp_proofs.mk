# LOW-POWER DERIVATIVE PROOFS
# The derivative's RTL is synthesized by gatesyn with its clock gates kept,
# and eqcheck proves that netlist equal to the functional ECO's RTL in mode
# replace, as the functional ECO's RTL proof, with scan_en held low and
# test_mode free. Each library clock gate stands for the enable of its flops
# (clock_gates: as_enables), and an edge at which a clear ends does not count
# (race: hold), because reset_sync releases each reset after a clock edge.
# Without race: hold a gate opened by its reset loads its flops on the edge
# that releases the reset. Mode reset from both resets ran out of a 1200 s
# budget on the whole block, since the data registers have no reset.
#
# Both designs are read with the proof copies of the two SRAM wrappers in
# lp/compare/proof. They force to zero every macro pin that no access reads:
# A_WEN, A_REN and A_ADDR while A_MEN is low, A_BM while A_MEN or A_WEN is
# low, and each A_DIN bit while its A_BM bit is low. The derivative holds its
# map address and store port registers between accesses, so these pins differ
# from the functional ECO's in idle cycles. The proof is therefore sound only
# if the macro does nothing on a clock edge with A_MEN low and keeps A_DOUT,
# a read uses neither A_BM nor A_DIN, and a write leaves every bit whose A_BM
# bit is low, as the RM_IHPSG13_1P models of the kit describe. lp-compare
# checks in simulation that the accesses themselves are equal. With these
# copies the macro pins agree, but the proof still ends undecided (exit 2,
# 467 s of the budget): registers that the derivative loads only when they
# are used, extrapolator.bank_address first, differ from the functional
# ECO's in idle states, and no relation between the registers was found.
LP_PROOF_SET     ?= proof
LP_PROOF_DIR      = $(shell readlink -f $(BUILD))/lp_proofs/$(LP_PROOF_SET)
LP_PROOF_THREADS ?= 3
LP_PROOF_BUDGET  ?= 1200
LP_PROOF_DESIGN  ?= $(LP_DESIGN)
LP_PROOF_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_PROOF_DESIGN)"))["files"]))')
LP_PROOF_WRAPPERS = eco/rtl/sram_512x64.sv eco/rtl/sram_256x32.sv
lp_proof_copy     = $(patsubst eco/rtl/sram_%,lp/compare/proof/sram_%,$(1))
LP_PROOF_SOURCE   = $(call lp_proof_copy,$(FECO_RTL_FILES))
LP_PROOF_CANDIDATE = $(call lp_proof_copy,$(LP_PROOF_FILES))

LP_PROOF_JOB = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e 's|@THREADS@|$(LP_PROOF_THREADS)|' \
  -e 's|@BUDGET@|$(LP_PROOF_BUDGET)|' -e 's|@CLOCKS@|clk, clk_cfg|' \
  -e 's|@CONSTANTS@|scan_en: 0|' tools/eqcheck_lp_job.yaml > $(LP_PROOF_DIR)/job.yaml

lp-proofs:
	rm -rf $(LP_PROOF_DIR)
	mkdir -p $(LP_PROOF_DIR)/ref $(LP_PROOF_DIR)/net $(LP_PROOF_DIR)/source $(LP_PROOF_DIR)/candidate
	@for files in "$(FECO_RTL_FILES)" "$(LP_PROOF_FILES)"; do for wrapper in $(LP_PROOF_WRAPPERS); do \
	  echo " $$files " | grep -q " $$wrapper " || { echo "lp-proofs: $$wrapper is not in the file list"; exit 1; }; done; done
	cp --parents $(LP_PROOF_SOURCE) $(LP_PROOF_DIR)/source/
	cp --parents $(LP_PROOF_CANDIDATE) $(LP_PROOF_DIR)/candidate/
	cd $(LP_PROOF_DIR) && $(GATESYN) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --same-polarity --period 8333 --threads $(LP_PROOF_THREADS) --stages stages -o net/net.v $(addprefix candidate/,$(LP_PROOF_CANDIDATE)) \
	  > synth.log 2>&1 || { tail -20 synth.log; false; }
	@echo "lp-proofs: $$(grep -c '^ *sg13g2_slgcp_1 ' $(LP_PROOF_DIR)/net/net.v) clock gates in the derivative's netlist"
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(LP_PROOF_DIR)/ref/findings.txt \
	  -o $(LP_PROOF_DIR)/ref/ref.v $(addprefix $(LP_PROOF_DIR)/source/,$(LP_PROOF_SOURCE)) \
	  > $(LP_PROOF_DIR)/ref.log 2>&1 || { tail -20 $(LP_PROOF_DIR)/ref.log; false; }
	$(LP_PROOF_JOB)
	( cd $(LP_PROOF_DIR) && exec timeout $$(( $(LP_PROOF_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); \
	  echo $$? > $(LP_PROOF_DIR)/eqcheck.status
	python3 tools/eqcheck_result.py $(LP_PROOF_DIR) $@ --constants scan_en=0 --boxes $(MACRO_COUNT)

# The bad derivative acknowledges a register access one clk_cfg cycle late,
# so the proof must end unequal at cfg_ack.
LP_PROOF_BAD ?= tests/lp/late_ack.json

lp-proofs-test:
	mkdir -p $(shell readlink -f $(BUILD))/lp_proofs
	! $(MAKE) --no-print-directory lp-proofs LP_PROOF_SET=late_ack LP_PROOF_DESIGN=$(LP_PROOF_BAD) \
	  > $(shell readlink -f $(BUILD))/lp_proofs/late_ack.out 2>&1
	grep -q '^\[.*Verdict: NOT-EQUIVALENT (exit 1)' $(shell readlink -f $(BUILD))/lp_proofs/late_ack/eqcheck.out
	grep -q 'Found difference for PO: cfg_ack' $(shell readlink -f $(BUILD))/lp_proofs/late_ack/eqcheck.out
	@echo "lp-proofs-test: the late acknowledge was found unequal at cfg_ack"

# UNIT BY UNIT
# Each unit of the derivative is proved against the functional ECO's unit in
# mode reset, from its resets held low for two ticks, with the same proof
# copies of the SRAM wrappers, clock gates as enables, race hold, scan_en
# held low and test_mode free. A functional-ECO unit without the derivative's
# scan_en input is read from a copy of its file with that input added, unused.
# Both copies of vector_extrapolator are read inside a shell that shows bank
# b's address only while bank_read[b] is high, because the store takes it
# only then. Proved: motion_field_store, slice_tracker, register_file,
# register_port, release_unit, write_unit, reference_aligner. Not proved:
# propagation_map (undecided at 600 s, at fetch_mask), conceal_datapath
# (undecided at 300 s), fetch_unit (unequal at its output align_chroma_offset,
# which the derivative holds while the aligner takes no request) and
# vector_extrapolator (undecided at 120 s in its shell).
LP_UNITS       ?= propagation_map motion_field_store vector_extrapolator slice_tracker conceal_datapath \
  fetch_unit write_unit reference_aligner register_file register_port release_unit
LP_UNIT_BUDGET ?= 600
LP_UNIT_DIR     = $(shell readlink -f $(BUILD))/lp_proofs/units
unit_file       = $(shell grep -l '^ *module $(2)\b' $(1) | head -1)
unit_shell      = $(if $(filter vector_extrapolator,$(1)),lp/compare/proof/$(1)_masked.sv)
unit_top        = $(if $(call unit_shell,$(1)),$(1)_masked,$(1))
unit_macros     = $(if $(filter propagation_map,$(1)),4,$(if $(filter motion_field_store,$(1)),8,0))
unit_clocks     = $(if $(filter register_port,$(1)),clk$(comma) clk_cfg,clk)
unit_resets     = $(if $(filter register_port,$(1)),rst_n: 0$(comma) rst_cfg_n: 0,rst_n: 0)

lp-proof-unit:
	@[ -n "$(UNIT)" ] || { echo "lp-proof-unit: no UNIT given"; exit 1; }
	rm -rf $(LP_UNIT_DIR)/$(UNIT)
	mkdir -p $(LP_UNIT_DIR)/$(UNIT)/ref $(LP_UNIT_DIR)/$(UNIT)/net $(LP_UNIT_DIR)/$(UNIT)/source $(LP_UNIT_DIR)/$(UNIT)/candidate
	cp --parents $(LP_PROOF_SOURCE) $(LP_UNIT_DIR)/$(UNIT)/source/
	cp --parents $(LP_PROOF_CANDIDATE) $(LP_UNIT_DIR)/$(UNIT)/candidate/
	python3 scripts/lp_compare.py inputs $(call unit_file,$(FECO_RTL_FILES),$(UNIT)) $(UNIT) \
	  $(LP_UNIT_DIR)/$(UNIT)/source/$(call unit_file,$(FECO_RTL_FILES),$(UNIT)) --inputs $(shell python3 -c 'import sys; sys.path.insert(0, "scripts"); import lp_compare as c; \
	  print(" ".join(name for _, _, name in c.module_ports("$(call unit_file,$(LP_PROOF_FILES),$(UNIT))", "$(UNIT)")))')
	cd $(LP_UNIT_DIR)/$(UNIT) && $(GATESYN) --top $(call unit_top,$(UNIT)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --same-polarity --period 8333 --threads $(LP_PROOF_THREADS) --stages stages \
	  -o net/net.v $(addprefix candidate/,$(LP_PROOF_CANDIDATE)) $(abspath $(call unit_shell,$(UNIT))) \
	  > synth.log 2>&1 || { tail -20 synth.log; false; }
	$(GATESYN) ref --top $(call unit_top,$(UNIT)) $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(LP_UNIT_DIR)/$(UNIT)/ref/findings.txt \
	  -o $(LP_UNIT_DIR)/$(UNIT)/ref/ref.v $(addprefix $(LP_UNIT_DIR)/$(UNIT)/source/,$(LP_PROOF_SOURCE)) $(call unit_shell,$(UNIT)) \
	  > $(LP_UNIT_DIR)/$(UNIT)/ref.log 2>&1 || { tail -20 $(LP_UNIT_DIR)/$(UNIT)/ref.log; false; }
	sed -e 's|@TOP@|$(call unit_top,$(UNIT))|g' \
	  -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e 's|@THREADS@|$(LP_PROOF_THREADS)|' -e 's|@BUDGET@|$(LP_UNIT_BUDGET)|' \
	  -e 's|@CLOCKS@|$(call unit_clocks,$(UNIT))|' -e 's|@CONSTANTS@|scan_en: 0|' \
	  -e 's|^mode: replace$$|mode: reset\nreset: {$(call unit_resets,$(UNIT))}\nreset_cycles: 2\nhints: [stages]|' \
	  tools/eqcheck_lp_job.yaml > $(LP_UNIT_DIR)/$(UNIT)/job.yaml
	( cd $(LP_UNIT_DIR)/$(UNIT) && exec timeout $$(( $(LP_UNIT_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); \
	  echo $$? > $(LP_UNIT_DIR)/$(UNIT)/eqcheck.status
	python3 tools/eqcheck_result.py $(LP_UNIT_DIR)/$(UNIT) "lp-proof-unit $(UNIT)" --constants scan_en=0 --boxes $(call unit_macros,$(UNIT))

# Every unit runs, and the target fails if one is not proved.
lp-proofs-units:
	@mkdir -p $(LP_UNIT_DIR); failed=""; for unit in $(LP_UNITS); do \
	  $(MAKE) --no-print-directory lp-proof-unit UNIT=$$unit > $(LP_UNIT_DIR)/$$unit.out 2>&1 || failed="$$failed $$unit"; \
	  grep -m 1 '^lp-proof-unit .*: ' $(LP_UNIT_DIR)/$$unit.out || tail -1 $(LP_UNIT_DIR)/$$unit.out; done; \
	if [ -n "$$failed" ]; then echo "lp-proofs-units: not proved:$$failed"; exit 1; fi; \
	echo "lp-proofs-units: $(words $(LP_UNITS)) units proved"

.PHONY: lp-proofs lp-proofs-test lp-proof-unit lp-proofs-units
