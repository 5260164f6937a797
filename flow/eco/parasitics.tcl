# The routed layout is extracted with the flow's rules. Each corner scales the
# capacitance as the sign-off's extraction does (its SPEF files carry a C_UNIT
# of 1.12 PF at slow and 0.88 PF at fast), so that slews and hold are repaired
# against the values that sign-off will time.
proc read_corner_parasitics { stem } {
  set scales {slow 1.12 typ 1.0 fast 0.88}
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  if { ![regexp {\n\*C_UNIT 1 PF\n} $text] } {
    error "$stem.spef has no C_UNIT of 1 PF to scale"
  }
  foreach corner $::env(CORNERS) {
    if { ![dict exists $scales $corner] } {
      error "no capacitance scale for corner $corner"
    }
    regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [dict get $scales $corner] PF\n" scaled
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner ${stem}_$corner.spef
    file delete ${stem}_$corner.spef
  }
}
