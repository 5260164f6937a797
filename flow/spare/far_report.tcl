# FAR CONTROLLER NETS
# The worst slew on each net from a controller register to the repeaters,
# followed through buffers and inverters, with the net's span. The caller
# has the parasitics in place.
proc far_net_report { path title } {
  set out [open $path w]
  puts $out $title
  puts $out [format "%-48s %9s %9s  %s" "controller register" "span um" "slew ns" "worst pin"]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match $::env(SPARE_FAR_DRIVERS) [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      continue
    }
    set frontier [list [[$inst findITerm Q] getNet]]
    set worst 0.0
    set worst_pin ""
    set repeaters 0
    set x0 1e12
    set x1 -1e12
    for { set depth 0 } { $depth < 8 && [llength $frontier] > 0 } { incr depth } {
      set next {}
      foreach net $frontier {
        if { $net == "NULL" } {
          continue
        }
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          set box [$load getBBox]
          set x0 [expr { min($x0, [$box xMin]) }]
          set x1 [expr { max($x1, [$box xMax]) }]
          if { ![$iterm isInputSignal] } {
            continue
          }
          set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
          if { [llength $pin] == 1 } {
            set slew [get_property $pin slew_max]
            if { $slew > $worst } {
              set worst $slew
              set worst_pin [get_full_name $pin]
            }
          }
          set master [[$load getMaster] getName]
          if { [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] } {
            foreach output [$load getITerms] {
              if { [$output isOutputSignal] } {
                lappend next [$output getNet]
              }
            }
          } elseif { [string match $::env(SPARE_FAR_LOADS) [$load getName]] } {
            incr repeaters
          }
        }
      }
      set frontier $next
    }
    set span [ord::dbu_to_microns [expr { $x1 - $x0 }]]
    if { $repeaters > 0 && $span >= $::env(SPARE_FAR_LENGTH) } {
      lappend rows [list [$inst getName] $span $worst $worst_pin]
    }
  }
  set rows [lsort -real -decreasing -index 2 $rows]
  foreach row $rows {
    puts $out [format "%-48s %9.1f %9.3f  %s" {*}$row]
  }
  puts $out [format "nets: %d, worst slew %.3f ns" [llength $rows] [expr { [llength $rows] ? [lindex $rows 0 2] : 0 }]]
  close $out
  if { [llength $rows] == 0 } {
    utl::error FLW 1112 "no controller net reaches a repeater over $::env(SPARE_FAR_LENGTH) um"
  }
}
