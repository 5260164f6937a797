# STEPS
# Each step writes into the stage's folder (SIZE_DIR) and appends to its
# report. The stage reads the routed database SIZE_IN and writes SIZE_OUT.
set ::env(SIZE_SCRIPTS) [file dirname [file normalize [info script]]]
source $::env(SIZE_SCRIPTS)/size_checks.tcl

source $::env(SIZE_SCRIPTS)/size_load.tcl
source $::env(SIZE_SCRIPTS)/size_swap.tcl
source $::env(SIZE_SCRIPTS)/size_route.tcl
source $::env(SIZE_SCRIPTS)/size_finish.tcl
