# CONTINUOUS INTEGRATION
# The spare-cell revision: its design file and the BIST derivative's main
# testbench on its RTL through the sign-off, the marker tie cells in
# synthesis and the synthesized netlist's constraints (--early). The
# comparison with the BIST derivative takes about five minutes and runs in
# make signoff with the failing cases. The metal-only revision: its design
# file and main testbench through the sign-off, its netlist's constraints,
# and its bench on the spare-cell RTL, which must fail.
bench-spare:
	signoff run -j $(BENCH_THREADS) signoff/$(TOP)_spare.toml --only lock,design,bench --out $(BUILD)/signoff_bench_spare

signoff-early-spare: spare-synth
	signoff run -j $(BENCH_THREADS) signoff/$(TOP)_spare.toml --early $(SPARE_SYNTH_DIR)/$(TOP).v --out $(BUILD)/signoff_early_spare

bench-meco:
	signoff run -j $(BENCH_THREADS) signoff/$(TOP)_meco.toml --only lock,design,bench --out $(BUILD)/signoff_bench_meco

signoff-early-meco: meco-synth
	signoff run -j $(BENCH_THREADS) signoff/$(TOP)_meco.toml --early $(MECO_SYNTH_DIR)/$(TOP).v --out $(BUILD)/signoff_early_meco

# The metal-only bench on the spare-cell RTL fails on the marker in 11 of its
# 12 runs. On a copy of that RTL with the marker set to 0xB2 it fails only
# in the three runs with the clear.
MECO_ON_SPARE := $(BUILD)/meco_bench_on_spare
MECO_ON_SPARE_RUN = $(MAKE) --no-print-directory spare-bench SPARE_REFERENCE=meco/design.json

meco-bench-spare:
	rm -rf $(MECO_ON_SPARE) && mkdir -p $(MECO_ON_SPARE)/marker
	! $(MECO_ON_SPARE_RUN) SPARE_BENCH_DESIGN=spare/design.json SPARE_BENCH_DIR=$(MECO_ON_SPARE)/spare \
	  > $(MECO_ON_SPARE)/spare.out 2>&1
	grep -c ': FAILED' $(MECO_ON_SPARE)/spare.out | grep -qx 11
	sed "s/VALUE (8'hB1)/VALUE (8'hB2)/" spare/rtl/register_file.sv > $(MECO_ON_SPARE)/marker/register_file.sv
	! cmp -s spare/rtl/register_file.sv $(MECO_ON_SPARE)/marker/register_file.sv
	python3 -c 'import json; design = json.load(open("spare/design.json")); \
	  design["files"] = ["$(MECO_ON_SPARE)/marker/register_file.sv" if name == "spare/rtl/register_file.sv" else name for name in design["files"]]; \
	  json.dump(design, open("$(MECO_ON_SPARE)/marker.json", "w"), indent=2)'
	! $(MECO_ON_SPARE_RUN) SPARE_BENCH_DESIGN=$(MECO_ON_SPARE)/marker.json SPARE_BENCH_DIR=$(MECO_ON_SPARE)/marker_runs \
	  > $(MECO_ON_SPARE)/marker.out 2>&1
	grep ': FAILED' $(MECO_ON_SPARE)/marker.out | grep -c -e '+clear=traffic' -e '+clear=resets' -e '+clear=sweep' | grep -qx 3
	grep -c ': FAILED' $(MECO_ON_SPARE)/marker.out | grep -qx 3
	@grep -h -A1 ': FAILED' $(MECO_ON_SPARE)/marker.out | grep 'BENCH FAIL' | head -3
	@echo "meco-bench-spare: the metal-only bench failed on the spare-cell RTL, in 11 runs on the marker and with the marker matched in the 3 runs of the clear"

ci-spare: bench-spare spare-ties signoff-early-spare
	@echo "ci-spare: 3 passed, 0 failed"

ci-meco: bench-meco signoff-early-meco meco-bench-spare
	@echo "ci-meco: 3 passed, 0 failed"

.PHONY: bench-spare signoff-early-spare bench-meco signoff-early-meco meco-bench-spare ci-spare ci-meco
