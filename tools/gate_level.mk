# BENCH RUNS ON THE SPARE-CELL NETLISTS
# The spare-cell and metal-only netlists give each spare tie cell's output
# net the cell's own name. poppy warns of that for each such cell and ends
# the run, after the bench's verdict, with the line
# "poppy: warning: N more like [row 1297]". GATE_BENCH_SIM is BENCH_SIM with
# that one closing line marked as a closing note ("- "), which bench_verdict
# passes over; every other line stays as poppy wrote it. A make given
# SIM_NAME_NOTE runs every BENCH_SIM so.
GATE_BENCH_SIM = ( printf '%s\n' +define+FUNCTIONAL -nospecify $(SIM_MODELS) $(2) > $(basename $(3)).f && \
  poppy sim -f $(basename $(3)).f --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(3) 2>&1; \
  status=$$?; sed -i 's/^poppy: warning: [0-9]* more like \[row 1297\]$$/- &/' $(3); exit $$status )

ifneq ($(SIM_NAME_NOTE),)
BENCH_SIM = $(GATE_BENCH_SIM)
endif
