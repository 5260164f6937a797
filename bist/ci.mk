# CONTINUOUS INTEGRATION
# The memory BIST derivative's design file and main testbench through the
# sign-off, its synthesized netlist's constraints (--early), the comparison
# with the low-power derivative on the locked benches and the fault bench,
# each with its failing case.
bench-bist:
	signoff run -j $(BENCH_THREADS) signoff/$(TOP)_bist.toml --only lock,design,bench --out $(BUILD)/signoff_bench_bist

signoff-early-bist: bist-synth
	signoff run -j $(BENCH_THREADS) signoff/$(TOP)_bist.toml --early $(BIST_SYNTH_DIR)/$(TOP).v --out $(BUILD)/signoff_early_bist

ci-bist: bench-bist signoff-early-bist bist-compare bist-compare-test bist-fault-runs bist-fault-runs-test
	@echo "ci-bist: 6 passed, 0 failed"

.PHONY: bench-bist signoff-early-bist ci-bist
