# LIMITS
# Hold keeps 20 ps beyond the 60 ps uncertainty at every corner, and slews
# stay 10% under the 1.0 ns limit. Setup keeps 0.2 ns at the slow corner,
# for the derivative's later changes. The clock target of 0.15 ns is the
# specification's at the typical corner. The trials keep more of each, since
# routing the touched nets again moves them: on the functional-ECO revision
# the sign-off's extraction of the routed result read the output of a swapped
# cell up to 15% slower, other rerouted nets up to 8%, and the worst setup
# slack 30 ps lower than the trials had. On the derivative a first trial with
# 0.3 ns of setup and 0.7 ns at a swapped output ended at -0.011 ns of setup
# and 1.097 ns on a net between two swapped inverters, so the trials keep
# more.
set ::hold_keep   0.02
set ::setup_keep  0.2
set ::slew_keep   0.9
set ::clock_keep  0.15
set ::hold_trial  0.025
set ::setup_trial 0.45
set ::slew_trial  0.7
set ::output_trial 0.5
set ::clock_trial 0.14

# Both slew limits as the checks below read them
proc set_slew_limits { data clock } {
  set ::slew_limit $data
  set ::clock_limit $clock
  set_max_transition $data [current_design]
  set_max_transition -clock_path $clock [all_clocks]
}

# CELLS AND NETS
# Fillers are left out. Places are {master x y}, pins are sorted names.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE_SPACER" } {
      dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc microns { x y } {
  return [format "(%.2f, %.2f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The 0.15 ns clock target holds at register and clock gate pins. The inputs
# of the tree's own buffers and inverters are held to the data limit.
proc tree_pin { pin } {
  set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]
}

# LIMIT CHECKS
# Every slew, capacitance and fanout check that fails at some corner, as
# lines "corner kind pin limit value". The clock limit counts at the typical
# corner only, and elsewhere a clock pin is held to the data limit.
proc limit_misses { args } {
  set misses {}
  foreach corner {slow typ fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner -digits 3 -no_line_splits {*}$args
    set text [sta::redirect_string_end]
    set kind ""
    foreach line [split $text "\n"] {
      if { [regexp {^max (slew|fanout|capacitance)} $line -> kind] } {
        continue
      }
      if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin limit value] } {
        continue
      }
      if { $kind == "slew" && $corner != "typ" && abs($limit - $::clock_limit) < 1e-6 && $value <= $::slew_limit } {
        continue
      }
      if { $kind == "slew" && abs($limit - $::clock_limit) < 1e-6 && $value <= $::slew_limit && [tree_pin $pin] } {
        continue
      }
      lappend misses "$corner $kind $pin $limit $value"
    }
  }
  return $misses
}

proc worst_slew { corner } {
  sta::redirect_string_begin
  report_check_types -max_slew -corner $corner -max_count 1 -digits 3 -no_line_splits
  set text [sta::redirect_string_end]
  if { ![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $text -> pin limit slew] } {
    error "no slew check read at $corner"
  }
  return [list $pin $slew $limit]
}

# Setup and hold by corner, the least transition slack, and the misses of the
# limits, into the report and as a dict.
proc limit_figures { title } {
  set figures [dict create]
  puts $::report "\n$title"
  puts $::report [format "  %-5s %8s %8s  %s" corner setup hold "least transition slack (pin slew limit)"]
  foreach corner {slow typ fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    lassign [worst_slew $corner] pin slew limit
    dict set figures setup $corner $setup
    dict set figures hold $corner $hold
    puts $::report [format "  %-5s %8.3f %8.3f  %s %.3f %.3f" $corner $setup $hold $pin $slew $limit]
  }
  set misses [limit_misses]
  dict set figures misses $misses
  puts $::report "  slew, capacitance and fanout misses at $::slew_limit ns (clock $::clock_limit ns at typ): [llength $misses]"
  foreach miss $misses {
    puts $::report "    $miss"
  }
  flush $::report
  return $figures
}
