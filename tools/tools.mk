GATESYN := gatesyn
LAYPNR  := $(shell command -v laypnr)
EQCHECK := eqcheck

# SYNTHESIS
# gatesyn runs tools/synth.tcl, which reads its settings from the environment.
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
  TOP=$(TOP) RTL_FILES="$(RTL_COPY)" SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_DIR) THREADS=$(SYNTH_THREADS) \
  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/synth.log; false; }

# LAYOUT
# The flow's stages run in laypnr, which takes OpenROAD's commands. It can't
# write OpenROAD's database, so layouts leave the flow as DEF.
LAYOUT_EXE = $(LAYPNR)

# EQUIVALENCE
# The reference is the RTL without scan_out, and eqcheck runs in the real
# folder with its inputs one folder below.
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

EQUIV_REFERENCE = $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --remove-port scan_out --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(RTL_COPY) \
  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; false; }

EQUIV_TEMPLATE = tools/eqcheck_job.yaml

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQUIV_LIBS))))
EQUIV_JOB = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e 's|@THREADS@|$(LAYOUT_THREADS)|' \
  $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml

EQUIV_RUN = cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; tail -3 eqcheck.out; exit $$status

# MUTANT PROOFS
# A unit with a mutant patched in is synthesized alone, and eqcheck compares
# that netlist with the reference of the original unit and with the reference
# of the patched copy, from a reset and with scan held off. eqcheck takes no
# assumptions on inputs but held constants, so units whose equality rests on
# interface rules are proved with sby instead (Makefile).
# Arguments: the top, the work folder (real path, with original/ and mutant/
# copies of the RTL below it) and the unit's files.
MUTANT_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

MUTANT_SYNTH = cd $(2) && $(GATESYN) --top $(1) --lib $(MUTANT_LIB) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  --same-polarity --period 8333 --threads $(MUTANT_THREADS) --stages stages -o net/net.v $(addprefix mutant/,$(3)) \
  > synth.log 2>&1 || { tail -20 synth.log; false; }

MUTANT_REFERENCE = cd $(2) && mkdir -p reference_$(4) && $(GATESYN) ref --top $(1) --lib $(MUTANT_LIB) \
  --findings reference_$(4)/findings.txt -o reference_$(4)/ref.v $(addprefix $(4)/,$(3)) \
  > reference_$(4).out 2>&1 || { tail -20 reference_$(4).out; false; }

MUTANT_JOB_TEMPLATE = tools/eqcheck_mutant_job.yaml

MUTANT_JOB = sed -e 's|@TOP@|$(1)|g' -e 's|@REFERENCE@|reference_$(3)|g' -e "s|@LIBS@|'$(MUTANT_LIB)'|" \
  -e 's|@THREADS@|$(MUTANT_THREADS)|' $(MUTANT_JOB_TEMPLATE) > $(2)/job_$(3).yaml

MUTANT_EQUIV = cd $(1) && $(EQCHECK) --config job_$(2).yaml > eqcheck_$(2).out 2>&1; \
  status=$$?; grep -o 'Verdict: [A-Z-]* (exit [0-9])' eqcheck_$(2).out || tail -3 eqcheck_$(2).out; exit $$status

# The output of a proof, and the line that a proof which found a difference ends with.
mutant_equiv_out = $(1)/eqcheck_$(2).out
MUTANT_NOT_EQUAL = Verdict: NOT-EQUIVALENT (exit 1)

# NETLIST SIMULATION
# poppy runs a netlist from X in four states, with the kit's cell models, the
# SRAMs' functional models and no timing. The arguments are the testbench in
# tests/scan, the netlist, the log and the plusargs. The status is poppy's.
SIM_THREADS ?= 3
SIM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

NETLIST_SIM = ( printf '%s\n' +define+FUNCTIONAL -nospecify $(SIM_MODELS) $(2) tests/scan/$(1).sv > $(basename $(3)).f && \
  poppy sim -f $(basename $(3)).f --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(3) 2>&1; \
  status=$$?; tail -n 15 $(3); exit $$status )

# RTL SIMULATION
# poppy runs the testbench on a copy of the RTL, with the SRAMs' functional
# models and a monitor of the mutant runs bound into the design. It runs from
# the project's root, where the testbench finds its cases. The arguments are
# the folder that holds the copy's rtl/, the monitor, the log and the
# plusargs. The status is poppy's.
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

RTL_SIM = ( printf '%s\n' +define+FUNCTIONAL -nospecify $(SIM_MODELS) $(addprefix $(1)/,$(RTL_FILES)) $(BENCH_FILES) $(2) \
  > $(basename $(3)).f && \
  poppy sim -f $(basename $(3)).f --top slice_conceal_tb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) \
  > $(3) 2>&1 )

# VERSIONS
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(EQCHECK) --version
	@poppy --version

# A missing tool fails the build at once, before any stage starts.
tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) poppy signoff openroad verilator sby yosys patch; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

.PHONY: tool-versions tool-check
