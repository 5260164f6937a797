# UNITS IN MODE REPLACE
# As lp-proof-unit, with the job in mode replace after the unit's reset:
# eqcheck then shows that each power-up of the derivative's unit, once
# reset, acts as a power-up of the functional ECO's (the golden powers up in
# whatever state serves). In mode reset the registers that no reset sets
# power up apart in the two units, and the shells of the held outputs ended
# undecided with "no relation between the registers was found" (fetch_unit
# after 469 s, vector_extrapolator after 1,075 s and conceal_datapath after
# 1,122 s at 4 threads). In mode replace without the reset, fetch_unit and
# conceal_datapath were proved, and the extrapolator and the map ended
# undecided with the advice to name the reset.
lp-proof-unit-replace:
	@[ -n "$(UNIT)" ] || { echo "lp-proof-unit-replace: no UNIT given"; exit 1; }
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
	  -e 's|^mode: replace$$|mode: replace\nreset: {$(call unit_resets,$(UNIT))}\nreset_cycles: 2\nhints: [stages]|' \
	  tools/eqcheck_lp_job.yaml > $(LP_UNIT_DIR)/$(UNIT)/job.yaml
	( cd $(LP_UNIT_DIR)/$(UNIT) && exec timeout $$(( $(LP_UNIT_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); \
	  echo $$? > $(LP_UNIT_DIR)/$(UNIT)/eqcheck.status
	python3 tools/eqcheck_result.py $(LP_UNIT_DIR)/$(UNIT) "lp-proof-unit-replace $(UNIT)" --constants scan_en=0 --boxes $(call unit_macros,$(UNIT))

# A bad unit must end unequal (exit 1) with its first difference at an
# output whose name starts with LP_UNIT_DIFFERS, not undecided.
lp-proof-unit-differs:
	@[ -n "$(LP_UNIT_DIFFERS)" ] || { echo "lp-proof-unit-differs: no LP_UNIT_DIFFERS given"; exit 1; }
	mkdir -p $(LP_UNIT_DIR)
	! $(MAKE) --no-print-directory lp-proof-unit-replace > $(LP_UNIT_DIR)/$(UNIT).out 2>&1
	[ "$$(cat $(LP_UNIT_DIR)/$(UNIT)/eqcheck.status)" = 1 ] || { tail -3 $(LP_UNIT_DIR)/$(UNIT).out; false; }
	grep -q 'Found difference for PO: $(LP_UNIT_DIFFERS)' $(LP_UNIT_DIR)/$(UNIT)/eqcheck.out
	@echo "lp-proof-unit-differs $(UNIT): unequal, first at $$(grep -o 'Found difference for PO: [^ ]*' $(LP_UNIT_DIR)/$(UNIT)/eqcheck.out | head -1 | cut -d' ' -f5)"

.PHONY: lp-proof-unit-replace lp-proof-unit-differs
