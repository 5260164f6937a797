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
LP_PROOF_SET     ?= proof
LP_PROOF_DIR      = $(shell readlink -f $(BUILD))/lp_proofs/$(LP_PROOF_SET)
LP_PROOF_THREADS ?= 3
LP_PROOF_BUDGET  ?= 1200
LP_PROOF_DESIGN  ?= $(LP_DESIGN)
LP_PROOF_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_PROOF_DESIGN)"))["files"]))')


LP_PROOF_JOB = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e 's|@THREADS@|$(LP_PROOF_THREADS)|' \
  -e 's|@BUDGET@|$(LP_PROOF_BUDGET)|' -e 's|@CLOCKS@|clk, clk_cfg|' \
  -e 's|@CONSTANTS@|scan_en: 0|' tools/eqcheck_lp_job.yaml > $(LP_PROOF_DIR)/job.yaml

lp-proofs:
	rm -rf $(LP_PROOF_DIR)
	mkdir -p $(LP_PROOF_DIR)/ref $(LP_PROOF_DIR)/net $(LP_PROOF_DIR)/source $(LP_PROOF_DIR)/candidate
	cp --parents $(FECO_RTL_FILES) $(LP_PROOF_DIR)/source/
	cp --parents $(LP_PROOF_FILES) $(LP_PROOF_DIR)/candidate/
	cd $(LP_PROOF_DIR) && $(GATESYN) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --same-polarity --period 8333 --threads $(LP_PROOF_THREADS) --stages stages -o net/net.v $(addprefix candidate/,$(LP_PROOF_FILES)) \
	  > synth.log 2>&1 || { tail -20 synth.log; false; }
	@echo "lp-proofs: $$(grep -c '^ *sg13g2_slgcp_1 ' $(LP_PROOF_DIR)/net/net.v) clock gates in the derivative's netlist"
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(LP_PROOF_DIR)/ref/findings.txt \
	  -o $(LP_PROOF_DIR)/ref/ref.v $(addprefix $(LP_PROOF_DIR)/source/,$(FECO_RTL_FILES)) \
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

.PHONY: lp-proofs lp-proofs-test
