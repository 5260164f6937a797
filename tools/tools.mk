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

# VERSIONS
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(EQCHECK) --version
	@poppy --version

# A missing tool fails the build at once, before any stage starts.
tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) poppy signoff openroad verilator; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

.PHONY: tool-versions tool-check
