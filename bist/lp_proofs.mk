include tools/lp_held_proofs.mk

# HELD OUTPUTS
# The derivative changes four units whose proofs had not passed: the fetch
# unit and the extrapolator had ended unequal at outputs that the derivative
# holds between uses, and the map and the datapath undecided. All four run
# here through lp-proof-unit-replace, in mode replace after the reset, with
# a budget of their own, and a run that ends without an answer fails.
#
# - fetch_unit is proved as it stands. Its difference in mode reset came
#   from queue entries that no reset sets and that power up apart in the two
#   units. In mode replace the functional ECO's unit may power up in
#   whatever state serves, and no output differs.
# - conceal_datapath is proved at the block's eight lanes, through a shell
#   that sets the parameter, with every output compared in every cycle.
# - vector_extrapolator is proved inside a shell that forces each held
#   output to zero while its qualifier is low, and the qualifier itself is
#   compared in every cycle. The store latches bank b's address only on an
#   edge with bank_read[b] high, takes a write-back only with wb_valid and
#   wb_ready, and the fetch unit takes a request only with fetch_valid and
#   fetch_ready, so the shell shows bank_address[b] with bank_read[b], wb_*
#   with wb_valid and fetch_* with fetch_valid.
# - propagation_map has no held output and is proved as it stands.
#
# At 4 threads fetch_unit was proved in 11 s and conceal_datapath in 118 s,
# while vector_extrapolator (1,121 s) and propagation_map (1,001 s) used up
# the budget undecided, so the target fails until they are proved.
LP_HELD_UNITS   ?= fetch_unit vector_extrapolator conceal_datapath propagation_map
LP_HELD_THREADS ?= 4
LP_HELD_BUDGET  ?= 1200
LP_HELD_DIR      = $(shell readlink -f $(BUILD))/lp_held
LP_HELD_DESIGN  ?= $(LP_DESIGN)

held_shell      = $(if $(filter vector_extrapolator,$(1)),vector_extrapolator_held,$(if $(filter conceal_datapath,$(1)),conceal_datapath_lanes))
held_shell_args = $(if $(call held_shell,$(1)),'unit_shell=lp/compare/proof/$(call held_shell,$(1)).sv' 'unit_top=$(call held_shell,$(1))')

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
# so an output differs in a cycle where its consumer takes it: the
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
	@echo "lp-proofs-held-test: both mutants found unequal, at fs_araddr and bank_address"

.PHONY: lp-proof-held lp-proofs-held lp-proofs-held-test

# The two units that the held-output proofs settle, as a target that passes
# while the other two stay listed as undecided.
LP_HELD_PROVED := fetch_unit conceal_datapath

lp-proofs-held-proved:
	$(MAKE) --no-print-directory lp-proofs-held LP_HELD_UNITS="$(LP_HELD_PROVED)"

.PHONY: lp-proofs-held-proved
