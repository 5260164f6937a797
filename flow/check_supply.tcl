# SUPPLY PINS
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      utl::warn FLW 910 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  utl::error FLW 911 "$open_pins supply pins are unconnected"
}

# GRID
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
