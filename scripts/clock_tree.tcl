# ONE CORNER
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

proc arrival { pin } {
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master isSequential] && ![string match *slgcp* [$master getName]] }]
}

# TREE BY LEVEL
# Cells from each clock pin down to the registers: buffers and inverters by
# level, clock gates, and the largest fanout of a tree net.
set block [ord::get_db_block]
set out [open $::env(CHECK_REPORT) w]
puts $out "corner $::env(CHECK_CORNER)"
foreach port {clk clk_cfg} {
  set frontier [list [$block findNet $port]]
  set level 0
  set buffers 0
  set gates 0
  set widest 0
  set levels {}
  set registers 0
  while { [llength $frontier] > 0 } {
    set next {}
    set at_level 0
    foreach net $frontier {
      set loads 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          incr registers
          continue
        }
        set master [[$inst getMaster] getName]
        if { [string match *slgcp* $master] } {
          incr gates
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          incr at_level
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
      set widest [expr { max($widest, $loads) }]
    }
    if { $at_level > 0 } {
      lappend levels $at_level
      incr buffers $at_level
    }
    set frontier $next
    incr level
    if { $level > 40 } {
      utl::error FLW 995 "the $port tree is over 40 levels deep"
    }
  }
  puts $out [format "tree %s buffers %d levels %d per_level %s gates %d register_pins %d widest_fanout %d" \
    $port $buffers [llength $levels] [join $levels /] $gates $registers $widest]
}

# ARRIVALS AND SLEW AT THE REGISTERS
foreach clock [all_clocks] {
  set times {}
  set slew 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    lappend times [arrival $pin]
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts $out [format "clock %s registers %d insertion min %.3f mean %.3f max %.3f skew %.3f slew_max %.3f" \
    [get_name $clock] [llength $times] $low $mean $high [expr { $high - $low }] $slew]
}
close $out

# POWER
# The clock network's share with the tool's default activity
report_power
