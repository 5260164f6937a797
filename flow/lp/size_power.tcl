# TYPICAL CORNER
# Power is read as the sign-off reads it, in OpenROAD from the DEF: typical libraries, the typical
# parasitics, no clocks, the limits' 10 fF at every port and the activity of
# the sign-off's workload run on every pin.
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
foreach spef $::env(POWER_SPEF) {
  read_spef $spef
}
set_load 0.010 [get_ports *]

# ACTIVITY
# Each line of the activity file sets one pin or port, named with dots
# between the levels, to a density in transitions per second and a duty.
set activity [dict create]
set channel [open $::env(POWER_ACTIVITY)]
while { [gets $channel line] >= 0 } {
  if { [regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty] } {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $channel
if { [dict size $activity] == 0 } {
  error "no activity read from $::env(POWER_ACTIVITY)"
}

set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if { [dict exists $activity $name] } {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr { $density * 1e-9 }] -duty $duty
    incr annotated
  } elseif { [get_property $pin direction] != "internal" } {
    incr missing
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if { [dict exists $activity $name] } {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr { $density * 1e-9 }] -duty $duty
    incr annotated
  }
}

# REPORT
set out [open $::env(POWER_REPORT) w]
puts $out "layout $::env(POWER_DEF)"
puts $out "pins and ports annotated: $annotated, pins without activity: $missing"
close $out
report_power -digits 4 >> $::env(POWER_REPORT)
report_power -instances [get_cells *] -highest_power_instances 20 -digits 4 >> $::env(POWER_REPORT)
