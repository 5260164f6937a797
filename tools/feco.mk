# FUNCTIONAL ECO PROOFS
# The layout include may name the netlist first.
FECO_NETLIST ?= $(BUILD)/feco/final/$(TOP).v

FECO_THREADS  ?= 4
FECO_BUDGET_S ?= 1200

# REFERENCE
# Arguments: the work folder, with the RTL copied into source/, and the RTL files.
FECO_REFERENCE = $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(addprefix $(1)/source/,$(2)) \
  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; false; }

# JOBS
# The RTL proof is the placed netlist's job without the synthesis hints, which
# describe the released RTL and made it more than twice as slow. The netlists
# are compared register by register, since the functional ECO adds gates alone
# and keeps every register and chain.
feco_job = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e 's|@THREADS@|$(FECO_THREADS)|' \
  -e 's|@BUDGET@|$(FECO_BUDGET_S)|' -e 's|@TEST_MODE@|$(3)|' tools/$(2) > $(1)/job.yaml

# Arguments: the work folder and, for the netlist job, the value of test_mode.
FECO_RTL_JOB     = $(call feco_job,$(1),eqcheck_feco_rtl.yaml,)
FECO_NETLIST_JOB = $(call feco_job,$(1),eqcheck_feco_netlist.yaml,$(2))

# RUN AND RESULT
# eqcheck ends itself at the budget with exit 2, and timeout ends a run that
# hangs past it. The status is kept for the judge, which passes exit 0 with
# the EQUIVALENT verdict alone.
FECO_EQUIV = ( cd $(1) && exec timeout $$(( $(FECO_BUDGET_S) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); \
  echo $$? > $(1)/eqcheck.status

# Arguments: the work folder, the target's name, the held inputs and the macro count.
FECO_PASSED = python3 tools/eqcheck_result.py $(1) $(2) --constants '$(3)' --boxes $(4)

# Arguments: the work folder, the target's name and the judge's options on the
# points that must differ.
FECO_DIFFERED = python3 tools/eqcheck_result.py $(1) $(2) --differ $(3)
