# Worst hold slack and failing hold ends at each corner, added to a summary
proc hold_by_corner { file } {
  set out [open $file a]
  foreach corner $::env(CORNERS) {
    set worst ""
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    set failing [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    puts $out [format "hold worst slack (%s): %.3f ns, failing ends: %d" $corner $worst [llength $failing]]
  }
  close $out
}

# The share of cell area in the hold buffers that repair added (named hold*)
proc hold_buffer_share { file } {
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match sg13g2_fill_* [$master getName]] } {
      continue
    }
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      set hold_area [expr { $hold_area + $area }]
      incr hold_cells
    }
  }
  set out [open $file a]
  puts $out [format "hold buffers: %d cells, %.0f um2, %.2f%% of cell area (limit 8%%)" \
    $hold_cells $hold_area [expr { 100.0 * $hold_area / $cell_area }]]
  close $out
}
