# STEPS
# Each step writes its database and a report into the ECO folder.
set ::env(ECO_SCRIPTS) [file dirname [file normalize [info script]]]
source $::env(ECO_SCRIPTS)/parasitics.tcl
source $::env(ECO_SCRIPTS)/changes.tcl

source $::env(ECO_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/transition.tcl
source $::env(ECO_SCRIPTS)/hold.tcl
source $::env(ECO_SCRIPTS)/legalize.tcl
source $::env(ECO_SCRIPTS)/route.tcl
source $::env(ECO_SCRIPTS)/fill.tcl
source $::env(ECO_SCRIPTS)/finish.tcl
