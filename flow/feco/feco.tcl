# STEPS
# Each step writes its database and a report into the functional ECO's folder.
# The procs for cell changes, timing figures and extraction are the ECO's.
set ::env(FECO_SCRIPTS) [file dirname [file normalize [info script]]]
source $::env(FLOW_DIR)/eco/parasitics.tcl
source $::env(FLOW_DIR)/eco/changes.tcl
source $::env(FECO_SCRIPTS)/places.tcl
source $::env(FECO_SCRIPTS)/men.tcl

source $::env(FECO_SCRIPTS)/load.tcl
source $::env(FECO_SCRIPTS)/gates.tcl
source $::env(FECO_SCRIPTS)/tree.tcl
source $::env(FECO_SCRIPTS)/repair.tcl
source $::env(FECO_SCRIPTS)/legalize.tcl
source $::env(FECO_SCRIPTS)/route.tcl
source $::env(FECO_SCRIPTS)/fill.tcl
source $::env(FECO_SCRIPTS)/finish.tcl
