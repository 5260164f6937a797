# METAL-ONLY ECO CHECKS
# These read the final results of both revisions as they stand. None of them
# names a layout file as a prerequisite, since make would then rebuild the
# whole chain behind it, and a missing file fails them instead.
meco_inputs = for file in $(1); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
MECO_SPARE_NETLIST ?= $(SPARE_FINAL)/$(TOP).v
MECO_NETLIST       ?= $(MECO_FINAL)/$(TOP).v
MECO_CHECKS_DIR    := $(BUILD)/meco/checks

# NETLIST PROOF
# The metal-only netlist is proved equal to the spare-cell netlist register by
# register, with scan_en held low and scan_out taken off both.
#
# In both copies the register port's access strobe (port.reg_access) is read
# as low in every cycle in which the write flag and held address
# (port.reg_write, port.reg_address[15:0]) make a write to 0x00B0. The decode
# for this is added by the proof and shares no gate with the patch. Every other
# state is left as it is, so the proof holds exactly where no write to 0x00B0
# is performed, and it fails if the patch's decode fires on any other access.
# Holding the patch's clear net at 0 instead would take that decode on trust.
#
# The marker's bits 0 and 1 are read from the spare-cell revision's tie cells
# in the metal-only copy, after both netlists are checked for their own
# marker (0xB1 and 0xB2). What a write to 0x00B0 does (the clear and the kept
# latency) and the marker value 0xB2 are covered by the sign-off's logic
# comparison of the final netlist against the synthesis of the changed RTL.
MECO_PROOF_SET    ?= proof
MECO_PROOF_ROOT   := $(shell readlink -f $(BUILD))/meco_proofs
MECO_PROOF_DIR     = $(MECO_PROOF_ROOT)/$(MECO_PROOF_SET)
MECO_WRITE        := 00B0
MECO_MARKER_BITS  := 0 1
MECO_MACROS       := 12

meco-netlist-proof:
	@$(call meco_inputs,$(MECO_SPARE_NETLIST) $(MECO_NETLIST))
	rm -rf $(MECO_PROOF_DIR)
	mkdir -p $(MECO_PROOF_DIR)/ref $(MECO_PROOF_DIR)/net
	sha256sum $(MECO_SPARE_NETLIST) $(MECO_NETLIST) > $(MECO_PROOF_DIR)/inputs.sha256
	python3 scripts/marker_ties.py $(MECO_SPARE_NETLIST) --value B1 > $(MECO_PROOF_DIR)/marker_spare.txt \
	  || { tail -3 $(MECO_PROOF_DIR)/marker_spare.txt; exit 1; }
	python3 scripts/marker_ties.py $(MECO_NETLIST) --value B2 > $(MECO_PROOF_DIR)/marker_meco.txt \
	  || { tail -3 $(MECO_PROOF_DIR)/marker_meco.txt; exit 1; }

	python3 scripts/proof_netlist.py $(MECO_SPARE_NETLIST) $(MECO_PROOF_DIR)/ref/masked.v --mask-write $(MECO_WRITE)
	python3 scripts/drop_ports.py $(MECO_PROOF_DIR)/ref/masked.v $(MECO_PROOF_DIR)/ref/ref.v scan_out
	python3 scripts/proof_netlist.py $(MECO_NETLIST) $(MECO_PROOF_DIR)/net/masked.v --mask-write $(MECO_WRITE) \
	  --swap-ties $(MECO_MARKER_BITS)
	python3 scripts/drop_ports.py $(MECO_PROOF_DIR)/net/masked.v $(MECO_PROOF_DIR)/net/net.v scan_out
	rm $(MECO_PROOF_DIR)/ref/masked.v $(MECO_PROOF_DIR)/net/masked.v
	python3 scripts/marker_ties.py $(MECO_PROOF_DIR)/net/net.v --value B1 > $(MECO_PROOF_DIR)/marker_restored.txt \
	  || { tail -3 $(MECO_PROOF_DIR)/marker_restored.txt; exit 1; }

	$(call MECO_PROOF_JOB,$(MECO_PROOF_DIR))
	$(call MECO_PROOF_RUN,$(MECO_PROOF_DIR))
	$(call MECO_PROOF_PASSED,$(MECO_PROOF_DIR),$@,$(MECO_MACROS))

# The proof must fail on two copies of the metal-only netlist, each wrong in
# one connection of the patch:
# - the data inputs of the mux that loads vector_latency_max[3] swapped, which
#   differs at that register alone;
# - the decode's address bit 0 taken from bit 1, so that a write to 0x00B1
#   clears the register too, which differs at all eight bits.
MECO_FAULT_DIR = $(MECO_PROOF_ROOT)/faults
MECO_FAULT     = $(MAKE) --no-print-directory meco-netlist-proof MECO_PROOF_SET=$(1) MECO_NETLIST=$(MECO_FAULT_DIR)/$(1).v \
  > $(MECO_FAULT_DIR)/$(1).log 2>&1
MECO_LATENCY_POINT = extrapolator\.vector_latency_max\[$(1)\]\$$_DFFE_PP0P_:data

meco-netlist-proof-test:
	@$(call meco_inputs,$(MECO_SPARE_NETLIST) $(MECO_NETLIST))
	rm -rf $(MECO_FAULT_DIR)
	mkdir -p $(MECO_FAULT_DIR)
	python3 scripts/proof_netlist.py $(MECO_NETLIST) $(MECO_FAULT_DIR)/swapped_mux.v --swap-inputs meco_next_3 A0 A1
	! $(call MECO_FAULT,swapped_mux)
	$(call MECO_PROOF_DIFFERED,$(MECO_PROOF_ROOT)/swapped_mux,meco-netlist-proof,--points '$(call MECO_LATENCY_POINT,3)' --count 1)

	python3 scripts/proof_netlist.py $(MECO_NETLIST) $(MECO_FAULT_DIR)/decode_bit.v \
	  --move-input meco_zero_0 A 'port.reg_address[1]'
	! $(call MECO_FAULT,decode_bit)
	$(call MECO_PROOF_DIFFERED,$(MECO_PROOF_ROOT)/decode_bit,meco-netlist-proof,--points '$(call MECO_LATENCY_POINT,[0-7])' --count 8)
	@echo "meco-netlist-proof-test: both wrong connections failed the proof at the latency register"

.PHONY: meco-netlist-proof meco-netlist-proof-test

# BASE LAYERS
# Every layer that is not Metal1 to TopMetal2 or a via between them, in the
# kit's stream layer map, is compared between the two GDS files, flattened, by
# XOR. These are the base masks (wells, active, poly, implants, contacts) and
# the kit's marker and boundary layers, and none may differ. The routing
# layers that differ are printed, the masks that the metal-only revision
# changes. Text labels print no mask and are left out.
MECO_SPARE_GDS     ?= $(SPARE_GDS)
MECO_CHECK_GDS     ?= $(MECO_GDS)
MECO_GDS_THREADS   ?= 3
MECO_MOVED_CELL    := sg13g2_inv_1
GDS_PYTHON         ?= $(or $(PYTHON_EXE),python3)

meco_base_layers = $(GDS_PYTHON) scripts/gds_layers.py $(1) $(2) --layer-map $(PLATFORM_DIR)/sg13g2.map \
  --layer-names $(PLATFORM_DIR)/sg13g2.lyp --threads $(MECO_GDS_THREADS) --name $(3)

meco-base-layers:
	@$(call meco_inputs,$(MECO_SPARE_GDS) $(MECO_CHECK_GDS))
	mkdir -p $(MECO_CHECKS_DIR)
	sha256sum $(MECO_SPARE_GDS) $(MECO_CHECK_GDS) > $(MECO_CHECKS_DIR)/base_layers.sha256
	$(call meco_base_layers,$(MECO_SPARE_GDS),$(MECO_CHECK_GDS),$@) > $(MECO_CHECKS_DIR)/base_layers.txt \
	  || { cat $(MECO_CHECKS_DIR)/base_layers.txt; exit 1; }
	@cat $(MECO_CHECKS_DIR)/base_layers.txt

# The spare-cell GDS against a copy of itself with one inverter moved by one
# site, which must fail on the base layers.
meco-base-layers-test:
	@$(call meco_inputs,$(MECO_SPARE_GDS))
	mkdir -p $(MECO_CHECKS_DIR)
	$(GDS_PYTHON) tests/meco/move_cell.py $(MECO_SPARE_GDS) $(MECO_CHECKS_DIR)/moved_cell.gds $(MECO_MOVED_CELL)
	! $(call meco_base_layers,$(MECO_SPARE_GDS),$(MECO_CHECKS_DIR)/moved_cell.gds,meco-base-layers) \
	  > $(MECO_CHECKS_DIR)/moved_cell.txt
	grep "^FAIL: base layers differ: .*Activ" $(MECO_CHECKS_DIR)/moved_cell.txt
	@echo "meco-base-layers-test: the moved cell was found on the base layers"

.PHONY: meco-base-layers meco-base-layers-test

# ECO REPORT
# Each connection that the stage changed, each spare that it used and how far
# from the logic it serves, and the nets that it routed again with the layers
# of their new wires. It fails where a net of the stage's list with two pins
# or more has no routing, or where any other net's routing or pins differ
# from the spare-cell revision's DEF. The count of nets whose routing differs
# stands beside the sign-off's nets_rerouted where MECO_SIGNOFF_REPORT names
# a sign-off's report.json of this revision.
MECO_SPARE_DEF   ?= $(SPARE_FINAL)/$(TOP).def
MECO_DEF         ?= $(MECO_FINAL)/$(TOP).def
MECO_PATCH_LIST  ?= $(MECO_STAGE)/patch.txt
MECO_PATCH_NETS  ?= $(MECO_STAGE)/patch_nets.txt
MECO_REPORT      ?= $(MECO_DIR)/eco_report.txt
MECO_HELD_NET    := _000001_
MECO_SIGNOFF_REPORT ?=

meco_report = python3 scripts/meco_report.py --patch $(MECO_PATCH_LIST) --nets $(MECO_PATCH_NETS) \
  --before $(MECO_SPARE_DEF) --after $(1) --out $(2) $(if $(MECO_SIGNOFF_REPORT),--signoff $(MECO_SIGNOFF_REPORT))

meco-eco-report:
	@$(call meco_inputs,$(MECO_PATCH_LIST) $(MECO_PATCH_NETS) $(MECO_SPARE_DEF) $(MECO_DEF))
	$(call meco_report,$(MECO_DEF),$(MECO_REPORT))

# A copy of the metal-only DEF with the first wire point of a net that the
# patch does not touch moved by one track, which must fail.
meco-eco-report-test:
	@$(call meco_inputs,$(MECO_PATCH_LIST) $(MECO_PATCH_NETS) $(MECO_SPARE_DEF) $(MECO_DEF))
	mkdir -p $(MECO_CHECKS_DIR)
	! grep -qx '$(MECO_HELD_NET)' $(MECO_PATCH_NETS)
	python3 tests/meco/alter_route.py $(MECO_DEF) $(MECO_CHECKS_DIR)/altered_route.def $(MECO_HELD_NET)
	! $(call meco_report,$(MECO_CHECKS_DIR)/altered_route.def,$(MECO_CHECKS_DIR)/altered_route.txt) \
	  > $(MECO_CHECKS_DIR)/altered_route.log
	grep -x "FAIL: $(MECO_HELD_NET) is not in the patch's list, and its routing differs from the spare-cell revision's" \
	  $(MECO_CHECKS_DIR)/altered_route.txt
	@echo "meco-eco-report-test: the altered route was found"

.PHONY: meco-eco-report meco-eco-report-test
