# The frame-store handshake registers go beside their pins before detailed
# placement, which legalizes them there. Global placement had put the
# fs_wready register of the BIST derivative 504 um from its pin. Each entry
# of SPARE_PIN_REGISTERS is port:register pattern, and the register must be
# reached from the port through at most six cells.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_pin_registers.txt w]

proc reached_registers { net levels } {
  set found {}
  set frontier [list $net]
  for { set level 0 } { $level < $levels } { incr level } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            lappend found $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

set moved 0
foreach entry $::env(SPARE_PIN_REGISTERS) {
  lassign [split $entry :] port pattern
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 1120 "SPARE_PIN_REGISTERS names no port $port"
  }
  set registers {}
  foreach inst [reached_registers [$bterm getNet] 6] {
    if { [string match $pattern [$inst getName]] } {
      lappend registers $inst
    }
  }
  if { [llength $registers] == 0 } {
    utl::error FLW 1121 "no register $pattern within six cells of $port"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set core [$block getCoreArea]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 4]) }]
  foreach inst $registers {
    lassign [$inst getLocation] old_x old_y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr { $x - $width / 2 }] $y
    puts $report [format "%-12s %-40s moved %.1f um to its pin" $port [$inst getName] \
      [ord::dbu_to_microns [expr { abs($x - $width / 2 - $old_x) + abs($y - $old_y) }]]]
    incr moved
  }
}
close $report
utl::info FLW 1122 "$moved handshake registers moved to their pins"
