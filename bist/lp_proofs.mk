include tools/lp_held_proofs.mk

# HELD OUTPUTS
# The derivative holds some outputs of the fetch unit, the extrapolator and
# the datapath between uses, where the functional ECO's show other values,
# so their unit proofs end unequal there. Each of these units is proved
# inside a shell from lp/compare/proof that forces every held output to zero
# while its qualifier is low, and the qualifier itself is compared in every
# cycle. The consumers read these outputs only under the qualifier:
#
# - fetch_unit: align_* with align_valid (the aligner takes them on valid and
#   ready), beat_data with beat_valid, store_* with store_valid (the write
#   unit takes a line only with store_valid), fs_araddr and fs_arlen with
#   fs_arvalid (the frame store takes an address on valid and ready).
# - vector_extrapolator: bank b's address with bank_read[b] (the store latches
#   it only then), wb_* with wb_valid, fetch_* with fetch_valid.
# - conceal_datapath, at the block's eight lanes: fs_araddr and fs_arlen with
#   fs_arvalid, fs_awaddr with fs_awvalid, fs_wdata with fs_wvalid.
#
# The map has no held output and is proved as it stands. Every run goes
# through lp-proof-unit-replace with a budget of its own, and a run that
# ends without an answer fails. At 4 threads fetch_unit was proved in 12.5 s
# and conceal_datapath in 113 s, while vector_extrapolator (1,121 s) and
# propagation_map (1,001 s) used up the budget undecided, so the target
# fails until they are proved.
LP_HELD_UNITS   ?= fetch_unit vector_extrapolator conceal_datapath propagation_map
LP_HELD_SHELLS   = fetch_unit vector_extrapolator conceal_datapath
LP_HELD_THREADS ?= 4
LP_HELD_BUDGET  ?= 1200
LP_HELD_DIR      = $(shell readlink -f $(BUILD))/lp_held
LP_HELD_DESIGN  ?= $(LP_DESIGN)

held_shell_args = $(if $(filter $(1),$(LP_HELD_SHELLS)),'unit_shell=lp/compare/proof/$$(1)_held.sv' 'unit_top=$$(1)_held')

lp-proof-held:
	@[ -n "$(UNIT)" ] || { echo "lp-proof-held: no UNIT given"; exit 1; }
	$(MAKE) --no-print-directory lp-proof-unit-replace UNIT=$(UNIT) LP_PROOF_DESIGN=$(LP_HELD_DESIGN) \
	  LP_UNIT_DIR=$(LP_HELD_DIR)/units LP_PROOF_THREADS=$(LP_HELD_THREADS) LP_UNIT_BUDGET=$(LP_HELD_BUDGET) $(call held_shell_args,$(UNIT))

# Every unit runs, and the target fails if one is not proved.
lp-proofs-held:
	@mkdir -p $(LP_HELD_DIR); failed=""; for unit in $(LP_HELD_UNITS); do \
	  $(MAKE) --no-print-directory lp-proof-held UNIT=$$unit > $(LP_HELD_DIR)/$$unit.out 2>&1 || failed="$$failed $$unit"; \
	  grep -m 1 '^lp-proof-unit-replace .*: ' $(LP_HELD_DIR)/$$unit.out || tail -1 $(LP_HELD_DIR)/$$unit.out; done; \
	if [ -n "$$failed" ]; then echo "lp-proofs-held: not proved:$$failed"; exit 1; fi; \
	echo "lp-proofs-held: $(words $(LP_HELD_UNITS)) units proved"

# BAD INPUTS
# Each mutant is the derivative with one clock gate that opens too seldom,
# so a qualified output differs in a cycle where its consumer takes it: the
# fetch unit's row address no longer steps (fs_araddr while fs_arvalid), and
# the extrapolator's bank address loads one cycle late (bank_address while
# bank_read). Each proof must end unequal there, not undecided.
LP_HELD_MUTANTS = $(LP_HELD_DIR)/mutants

# $(1) the unit, $(2) the sed expression
define held_mutant
	mkdir -p $(LP_HELD_MUTANTS)/$(1)/lp/rtl
	sed -e '$(2)' lp/rtl/$(1).sv > $(LP_HELD_MUTANTS)/$(1)/lp/rtl/$(1).sv
	! cmp -s lp/rtl/$(1).sv $(LP_HELD_MUTANTS)/$(1)/lp/rtl/$(1).sv
	python3 -c 'import json, sys; design = json.load(open("$(LP_DESIGN)")); \
	  design["files"] = [sys.argv[1] if name == "lp/rtl/$(1).sv" else name for name in design["files"]]; \
	  json.dump(design, open("$(LP_HELD_MUTANTS)/$(1).json", "w"), indent=2)' $(LP_HELD_MUTANTS)/$(1)/lp/rtl/$(1).sv
endef

# $(1) the unit, $(2) the output that must differ
define held_mutant_run
	$(MAKE) --no-print-directory lp-proof-unit-differs UNIT=$(1) LP_UNIT_DIFFERS=$(2) LP_PROOF_DESIGN=$(LP_HELD_MUTANTS)/$(1).json \
	  LP_UNIT_DIR=$(LP_HELD_MUTANTS)/units LP_PROOF_THREADS=$(LP_HELD_THREADS) LP_UNIT_BUDGET=$(LP_HELD_BUDGET) $(call held_shell_args,$(1))
endef

lp-proofs-held-test:
	rm -rf $(LP_HELD_MUTANTS)
	$(call held_mutant,fetch_unit,s/((handoff \&\& !grey) || row_sent || !rst_n)/((handoff \&\& !grey) || !rst_n)/)
	$(call held_mutant,vector_extrapolator,s/((|read_next) || !rst_n)/((|bank_read) || !rst_n)/)
	$(call held_mutant_run,fetch_unit,fs_araddr)
	$(call held_mutant_run,vector_extrapolator,bank_address)
	@echo "lp-proofs-held-test: both mutants found unequal at their qualified outputs"

.PHONY: lp-proof-held lp-proofs-held lp-proofs-held-test
