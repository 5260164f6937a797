# FUNCTIONAL ECO SIMULATION
# poppy runs a bench of its own top on the files given, with the SRAMs'
# functional models, as RTL_SIM runs the testbench. The arguments are the
# top, the files, the log and the plusargs. The status is poppy's.
BENCH_SIM = ( printf '%s\n' +define+FUNCTIONAL -nospecify $(SIM_MODELS) $(2) > $(basename $(3)).f && \
  poppy sim -f $(basename $(3)).f --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(3) 2>&1 )

# The activity of a run, among NETLIST_SIM's plusargs. poppy writes SAIF in
# ps for the instance given (the bench's dut), from the time given in ps on.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

# poppy's report of a failed immediate assertion, by file and by instance,
# and the start of its error lines.
SIM_ASSERTION_FAILED = $(1):[0-9]*: \[ProcAssertFail\] immediate assertion failed
SIM_ASSERTION_SCOPE  = Scope: $(1)
SIM_ERROR_LINE      := ^ERROR
