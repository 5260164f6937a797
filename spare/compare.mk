# SPARE-CELL REVISION AGAINST THE MEMORY BIST DERIVATIVE
# Both RTLs stand in one harness, each copy with its modules renamed by a
# prefix, as bist-compare does. The spare-cell revision differs only in where
# the marker comes from, so every output must equal the BIST derivative's on
# each edge of clk and clk_cfg, and every macro pin on each rising edge of
# clk, self-test pins included. The runs are every run of the BIST
# derivative's main testbench and of the test-mode bench, as its design file
# and sign-off configuration name them.
SPARE_DESIGN          ?= spare/design.json
SPARE_REFERENCE       := bist/design.json
SPARE_COMPARE_DIR     := $(BUILD)/spare_compare
SPARE_COMPARE_WORK    ?= $(SPARE_COMPARE_DIR)/$(basename $(notdir $(SPARE_DESIGN)))
SPARE_HARNESS         := spare/compare/slice_conceal.sv
SPARE_COMPARE_EXTRA   ?= 1
SPARE_BENCH_FILES      = $(shell $(call json_list,$(SPARE_REFERENCE),value["bench"]["files"]))
SPARE_BENCH_TOP        = $(shell python3 -c 'import json; print(json.load(open("$(SPARE_REFERENCE)"))["bench"]["top"])')
SPARE_BENCH_PLUSARGS   = $(call json_list,$(SPARE_REFERENCE),value["bench"]["plusargs"])
SPARE_EXTRA_PLUSARGS   = python3 -c 'import tomllib; [print(args) for bench in tomllib.load(open("signoff/slice_conceal_bist.toml", "rb"))["extra_bench"] \
  if bench["top"] == "$(LP_EXTRA_TOP)" for args in bench["plusargs"]]'

# $(1) the work folder, $(2) the bench's top, $(3) the bench's files
define spare_compare_build
	rm -rf $(1)/$(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL --top-module $(2) -j $(LP_COMPARE_THREADS) \
	  --Mdir $(1)/$(2) $(SIM_MODELS) -f $(1)/derivative/files.f -f $(1)/reference/files.f $(SPARE_HARNESS) $(3) \
	  > $(1)/$(2).build.log 2>&1 || { tail -20 $(1)/$(2).build.log; exit 1; }
endef

spare-compare:
	rm -rf $(SPARE_COMPARE_WORK) && mkdir -p $(SPARE_COMPARE_WORK)
	python3 scripts/lp_compare.py rename $(SPARE_DESIGN) spare_ $(SPARE_COMPARE_WORK)/derivative
	python3 scripts/lp_compare.py rename $(SPARE_REFERENCE) bist_ $(SPARE_COMPARE_WORK)/reference
	python3 scripts/lp_compare.py ports $(SPARE_HARNESS) $(SPARE_DESIGN) $(SPARE_REFERENCE)
	$(call spare_compare_build,$(SPARE_COMPARE_WORK),$(SPARE_BENCH_TOP),$(SPARE_BENCH_FILES))
	$(if $(SPARE_COMPARE_EXTRA),$(call spare_compare_build,$(SPARE_COMPARE_WORK),$(LP_EXTRA_TOP),$(LP_EXTRA_FILES)))
	$(call lp_compare_runs,$(SPARE_COMPARE_WORK),$(SPARE_BENCH_TOP),$(SPARE_BENCH_PLUSARGS))
	$(if $(SPARE_COMPARE_EXTRA),$(call lp_compare_runs,$(SPARE_COMPARE_WORK),$(LP_EXTRA_TOP),$(SPARE_EXTRA_PLUSARGS)))
	@echo "spare-compare: $(call lp_compare_count,$(SPARE_COMPARE_WORK)) with every output and macro pin equal to the BIST derivative's ($(SPARE_DESIGN))"

.PHONY: spare-compare

# FAILING CASES
# Each bad revision is a copy of the design file with one source changed by
# sed in the build folder. One gives the marker 0xB3, which every read of
# BIST_STATUS shows. The other drops A_BIST_MEN at the banks' self-test
# reads, which no functional pin shows and an output only once the test's
# result is read. The main testbench alone finds both, so the test-mode
# bench is not built for them.
SPARE_COMPARE_BAD := $(SPARE_COMPARE_DIR)/bad
SPARE_MARKER_SED  := s/\(VALUE (8.h\)B1)/\1B3)/
SPARE_READ_SED    := s/.A_BIST_MEN  (macro_bist_memory_enable)/.A_BIST_MEN  (macro_bist_write_enable)/

# $(1) the case, $(2) the source to change, $(3) the sed expression
define spare_compare_case
	rm -rf $(SPARE_COMPARE_BAD)/$(1) && mkdir -p $(SPARE_COMPARE_BAD)/$(1)
	sed -e '$(3)' $(2) > $(SPARE_COMPARE_BAD)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(SPARE_COMPARE_BAD)/$(1)/$(notdir $(2))
	python3 -c 'import json; design = json.load(open("$(SPARE_DESIGN)")); \
	  design["files"] = ["$(SPARE_COMPARE_BAD)/$(1)/$(notdir $(2))" if name == "$(2)" else name for name in design["files"]]; \
	  json.dump(design, open("$(SPARE_COMPARE_BAD)/$(1).json", "w"), indent=2)'
	! $(MAKE) --no-print-directory spare-compare SPARE_DESIGN=$(SPARE_COMPARE_BAD)/$(1).json SPARE_COMPARE_EXTRA= \
	  > $(SPARE_COMPARE_BAD)/$(1).out 2>&1
endef

spare-compare-test:
	$(call spare_compare_case,marker,spare/rtl/register_file.sv,$(SPARE_MARKER_SED))
	grep -q 'port cfg_rdata differs at' $(SPARE_COMPARE_BAD)/marker.out
	$(call spare_compare_case,read,bist/rtl/sram_512x64.sv,$(SPARE_READ_SED))
	grep -q 'macro store.u_bank0.u_macro pin A_BIST_MEN differs at' $(SPARE_COMPARE_BAD)/read.out
	@grep -h -m 1 -o -E '(port|macro) .* differs at .*' $(SPARE_COMPARE_BAD)/marker.out $(SPARE_COMPARE_BAD)/read.out
	@echo "spare-compare-test: the marker 0xB3 and the self-test reads without A_BIST_MEN were found"

.PHONY: spare-compare-test
