# The marker's tie cells are kept as synthesis left them: half of them drive
# nothing until a metal change selects them, and the floorplan's dead-logic
# removal and tie fanout repair would otherwise delete or replace them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match $::env(SPARE_MARKER_CELLS) [$inst getName]] } {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr kept
  }
}
if { $kept != 16 } {
  utl::error FLW 1130 "$kept marker tie cells match $::env(SPARE_MARKER_CELLS), 16 expected"
}
utl::info FLW 1131 "16 marker tie cells kept"
