# MEMORY BIST DERIVATIVE AGAINST THE LOW-POWER DERIVATIVE
# Both RTLs stand in one harness, each copy with its modules renamed by a
# prefix, as lp-compare does. No run of the locked testbenches starts a
# self-test, so with the start held low by the traffic every output must
# equal the low-power derivative's on each edge of clk and clk_cfg, every
# macro access on each rising edge of clk, and A_BIST_EN and A_BIST_MEN must
# stay low. The runs are those of the locked main testbench and of the
# test-mode bench, named by the low-power derivative's design file and
# sign-off configuration.
BIST_DESIGN          ?= bist/design.json
BIST_COMPARE_DIR     := $(BUILD)/bist_compare
BIST_COMPARE_WORK    ?= $(BIST_COMPARE_DIR)/$(basename $(notdir $(BIST_DESIGN)))
BIST_HARNESS         := bist/compare/slice_conceal.sv
BIST_COMPARE_EXTRA   ?= 1
BIST_LOCKED_DESIGN   := lp/design.json
BIST_LOCKED_FILES     = $(shell $(call json_list,$(BIST_LOCKED_DESIGN),value["bench"]["files"]))
BIST_LOCKED_TOP       = $(shell python3 -c 'import json; print(json.load(open("$(BIST_LOCKED_DESIGN)"))["bench"]["top"])')
BIST_LOCKED_PLUSARGS  = $(call json_list,$(BIST_LOCKED_DESIGN),value["bench"]["plusargs"])
BIST_EXTRA_PLUSARGS   = python3 -c 'import tomllib; [print(args) for bench in tomllib.load(open("signoff/slice_conceal_lp.toml", "rb"))["extra_bench"] \
  if bench["top"] == "$(LP_EXTRA_TOP)" for args in bench["plusargs"]]'

# $(1) the work folder, $(2) the bench's top, $(3) the bench's files
define bist_compare_build
	rm -rf $(1)/$(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL --top-module $(2) -j $(LP_COMPARE_THREADS) \
	  --Mdir $(1)/$(2) $(SIM_MODELS) -f $(1)/derivative/files.f -f $(1)/reference/files.f $(BIST_HARNESS) $(3) \
	  > $(1)/$(2).build.log 2>&1 || { tail -20 $(1)/$(2).build.log; exit 1; }
endef

bist-compare:
	rm -rf $(BIST_COMPARE_WORK) && mkdir -p $(BIST_COMPARE_WORK)
	python3 scripts/lp_compare.py rename $(BIST_DESIGN) bist_ $(BIST_COMPARE_WORK)/derivative
	python3 scripts/lp_compare.py rename $(BIST_LOCKED_DESIGN) lp_ $(BIST_COMPARE_WORK)/reference
	python3 scripts/lp_compare.py ports $(BIST_HARNESS) $(BIST_DESIGN) $(BIST_LOCKED_DESIGN)
	$(call bist_compare_build,$(BIST_COMPARE_WORK),$(BIST_LOCKED_TOP),$(BIST_LOCKED_FILES))
	$(if $(BIST_COMPARE_EXTRA),$(call bist_compare_build,$(BIST_COMPARE_WORK),$(LP_EXTRA_TOP),$(LP_EXTRA_FILES)))
	$(call lp_compare_runs,$(BIST_COMPARE_WORK),$(BIST_LOCKED_TOP),$(BIST_LOCKED_PLUSARGS))
	$(if $(BIST_COMPARE_EXTRA),$(call lp_compare_runs,$(BIST_COMPARE_WORK),$(LP_EXTRA_TOP),$(BIST_EXTRA_PLUSARGS)))
	@echo "bist-compare: $(call lp_compare_count,$(BIST_COMPARE_WORK)) with every output and macro access equal to the low-power derivative's and no self-test pin raised ($(BIST_DESIGN))"

.PHONY: bist-compare

# FAILING CASES
# Each bad derivative is a copy of the design file with one source changed by
# sed in the build folder. One puts the derivative's marker into STATUS, which
# the locked register test reads; the other holds bank 0's A_BIST_EN high
# outside test mode, which stops its functional accesses. The main
# testbench alone finds both, so the test-mode bench is not built for them.
BIST_COMPARE_BAD := $(BIST_COMPARE_DIR)/bad
BIST_MARKER_SED  := s/read_value = {16.d0, status};/read_value = {bist_status[31:16], status};/
BIST_ENABLE_SED  := s/.A_BIST_EN   (macro_bist_enable)/.A_BIST_EN   (~test_mode)/

# $(1) the case, $(2) the source to change, $(3) the sed expression
define bist_compare_case
	rm -rf $(BIST_COMPARE_BAD)/$(1) && mkdir -p $(BIST_COMPARE_BAD)/$(1)
	sed -e '$(3)' $(2) > $(BIST_COMPARE_BAD)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(BIST_COMPARE_BAD)/$(1)/$(notdir $(2))
	python3 -c 'import json; design = json.load(open("$(BIST_DESIGN)")); \
	  design["files"] = ["$(BIST_COMPARE_BAD)/$(1)/$(notdir $(2))" if name == "$(2)" else name for name in design["files"]]; \
	  json.dump(design, open("$(BIST_COMPARE_BAD)/$(1).json", "w"), indent=2)'
	! $(MAKE) --no-print-directory bist-compare BIST_DESIGN=$(BIST_COMPARE_BAD)/$(1).json BIST_COMPARE_EXTRA= \
	  > $(BIST_COMPARE_BAD)/$(1).out 2>&1
endef

bist-compare-test:
	$(call bist_compare_case,marker,bist/rtl/register_file.sv,$(BIST_MARKER_SED))
	grep -q 'port cfg_rdata differs at' $(BIST_COMPARE_BAD)/marker.out
	$(call bist_compare_case,enable,bist/rtl/sram_512x64.sv,$(BIST_ENABLE_SED))
	grep -q 'macro store.u_bank0.u_macro pin A_BIST_EN differs at' $(BIST_COMPARE_BAD)/enable.out
	@grep -h -m 1 -o -E '(port|macro) .* differs at .*' $(BIST_COMPARE_BAD)/marker.out $(BIST_COMPARE_BAD)/enable.out
	@echo "bist-compare-test: the marker in STATUS and the raised A_BIST_EN were found"

.PHONY: bist-compare-test
