# IDLE POWER OF ONE NETLIST
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set folder $::env(POWER_DIR)

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_annotated -report_unannotated > $folder/annotation.txt

# Only antenna diodes may go without activity.
set out [open $folder/cells.txt w]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_antenna*"]] {
  puts $out "antenna_pin [get_full_name $pin]"
}
close $out

# POWER
report_power -digits 4 > $folder/power.txt
report_power -digits 9 -instances [get_cells *] > $folder/instances.txt
