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
