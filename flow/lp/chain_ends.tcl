# The flop at a scan pin's end of its chain, reached through the port
# buffers and the scan_out gate as in the low-power derivative. Placement
# repair can also put a pair of inverters between a chain's last flop and the
# gate (bist-route2), so the search passes inverters too, and the flop must
# lie behind an even number of them.
proc chain_end { net pin } {
  set inverted 0
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [[$iterm getMTerm] getName]
      if { [string match sg13g2_sdf* $master] && $name == $pin } {
        if { $inverted % 2 } {
          utl::error FLW 1011 "[$inst getName] meets its scan pin through an odd number of inverters"
        }
        return $inst
      }
      set through [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master kind]
      if { $pin == "SCD" && [$iterm isInputSignal] && $through } {
        set next [[$inst findITerm [expr { $kind == "inv" ? "Y" : "X" }]] getNet]
        set step_inverts [expr { $kind == "inv" }]
      } elseif { $pin == "Q" && [$iterm isOutputSignal] && ($through || [string match scan_out_gate_* [$inst getName]]) } {
        set next [[$inst findITerm A] getNet]
        set step_inverts [expr { $through && $kind == "inv" }]
      }
    }
    if { $next == "NULL" } {
      break
    }
    incr inverted $step_inverts
    set net $next
  }
  utl::error FLW 1012 "[$net getName] reaches no scan flop on its $pin pin"
}

# Each scan pin with the flop at its end, as a list of {bterm flop}
proc scan_pin_ends {} {
  set ends {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match {scan_in*} $name] } {
      lappend ends [list $bterm [chain_end [$bterm getNet] SCD]]
    } elseif { [string match {scan_out*} $name] } {
      lappend ends [list $bterm [chain_end [$bterm getNet] Q]]
    }
  }
  return $ends
}
