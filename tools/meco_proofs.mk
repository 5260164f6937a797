# METAL-ONLY ECO PROOF
MECO_PROOF_THREADS  ?= 3
MECO_PROOF_BUDGET_S ?= 1200

# Argument: the work folder, with ref/ref.v and net/net.v below it.
MECO_PROOF_JOB = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e 's|@THREADS@|$(MECO_PROOF_THREADS)|' \
  -e 's|@BUDGET@|$(MECO_PROOF_BUDGET_S)|' tools/eqcheck_meco_netlist.yaml > $(1)/job.yaml

# eqcheck stops itself at the budget with exit 2, and timeout ends a run that
# hangs past it. The judge passes exit 0 with the EQUIVALENT verdict alone.
MECO_PROOF_RUN = ( cd $(1) && exec timeout $$(( $(MECO_PROOF_BUDGET_S) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); \
  echo $$? > $(1)/eqcheck.status

# Arguments: the work folder, the target's name and the macro count
MECO_PROOF_PASSED = python3 tools/eqcheck_result.py $(1) $(2) --constants 'scan_en=0' --boxes $(3)

# Arguments: the work folder, the target's name and the judge's options on
# the points that must differ
MECO_PROOF_DIFFERED = python3 tools/eqcheck_result.py $(1) $(2) --differ $(3)
