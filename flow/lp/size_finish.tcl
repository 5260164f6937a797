# KEPT CELLS
set block [ord::get_db_block]
set changed {}
dict for {name reason} $::kept_cells {
  if { [lindex [dict get $::input_cells $name] 0] != [[[$block findInst $name] getMaster] getName] } {
    lappend changed $name
  }
}
puts $::report "kept cells: [dict size $::kept_cells], changed among them: [llength $changed]"

# RESULT
# The layout goes out as a database and as a DEF, from which the sign-off's
# extraction and the power estimate read it. The changed kept cells join the
# limits that are judged on that extraction.
set out [open $::env(SIZE_DIR)/kept_changed.txt w]
foreach name $changed {
  puts $out $name
}
close $out
write_db $::env(SIZE_OUT)
write_def $::env(SIZE_DIR)/sized.def
puts $::report "written $::env(SIZE_OUT)"
close $::report
