# PORT REGISTERS AT THEIR PINS
# The port-register strips keep each port's registers within the strip's
# depth of the core edge, but global placement is free to put them anywhere
# along it: in bist-route9 the register of fs_wdata[62] stood 584.1 um from
# its pin, and response_taken, behind fs_bvalid, 864.9 um from its pin.
# After global placement, each register or clock gate that a port reaches
# through at most BIST_PORT_LEVELS cells, and that stands farther than
# BIST_PORT_REACH um from a pin of its ports, is moved to the middle of its
# ports' pins, inside its strip; detailed placement then legalizes it there.
# The bus enables of BIST_PORT_BUS_ENABLE load the registers of a whole bus,
# which stand along that bus's pins, so they move nothing. A cell kept in
# another region (a bank strip, the controller's box) stays where it is.
# The moved cells' nets are repaired for slew and capacitance again.
set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu $::env(BIST_PORT_REACH)]
set levels $::env(BIST_PORT_LEVELS)
set ::port_skipped [concat $::env(BIST_PORT_BUS_ENABLE) {clk clk_cfg rst_n rst_cfg_n scan_en test_mode scan_in* scan_out*}]

proc port_is_skipped { name } {
  foreach pattern $::port_skipped {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc port_cell_kind { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return macro
  } elseif { [string match sg13g2_sdf* [$master getName]] } {
    return register
  } elseif { [string match *gcp* [$master getName]] } {
    return gate
  }
  return logic
}

# Registers whose D, and clock gates whose GATE, the input's net reaches
proc port_loads { net levels } {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  for { set level 0 } { $level <= $levels && [llength $frontier] } { incr level } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [port_cell_kind $inst] {
          register { if { $pin == "D" } { lappend found $inst } }
          gate { if { $pin == "GATE" } { lappend found $inst } }
          logic {
            if { $level < $levels && ![dict exists $seen [$inst getName]] } {
              dict set seen [$inst getName] 1
              foreach output [$inst getITerms] {
                if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
                  lappend next [$output getNet]
                }
              }
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Registers whose Q reaches the output's net
proc port_drivers { net levels } {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  for { set level 0 } { $level <= $levels && [llength $frontier] } { incr level } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        switch [port_cell_kind $inst] {
          register { lappend found $inst }
          logic {
            if { $level < $levels && ![dict exists $seen [$inst getName]] } {
              dict set seen [$inst getName] 1
              foreach input [$inst getITerms] {
                if { [$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] == "SIGNAL" } {
                  lappend next [$input getNet]
                }
              }
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# The pins of the ports that reach each cell
set pins_of [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getSigType] != "SIGNAL" || [port_is_skipped $name] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin [list $name [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  if { [$bterm getIoType] == "INPUT" } {
    set cells [port_loads $net $levels]
  } else {
    set cells [port_drivers $net $levels]
  }
  foreach inst $cells {
    dict lappend pins_of [$inst getName] $pin
  }
}

set report [open $::env(REPORTS_DIR)/3_port_registers.txt w]
puts $report [format "cells farther than %s um from a pin of their ports, moved to the middle of those pins" $::env(BIST_PORT_REACH)]
set moved 0
set left 0
foreach name [lsort [dict keys $pins_of]] {
  set inst [$block findInst $name]
  set pins [dict get $pins_of $name]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set far 0
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign $pin port x y
    set far [expr { max($far, abs($x - $cx) + abs($y - $cy)) }]
    lappend xs $x
    lappend ys $y
  }
  if { $far <= $reach } {
    continue
  }
  set ports [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
  set spread [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set group [$inst getGroup]
  if { $group != "NULL" && ![string match *_port_registers [$group getName]] } {
    puts $report [format "%-50s %7.1f um  left in %s: %s" $name [ord::dbu_to_microns $far] [$group getName] [join $ports " "]]
    incr left
    continue
  }
  if { $spread > 2 * $reach } {
    puts $report [format "%-50s %7.1f um  left, its ports span %.1f um: %s" $name [ord::dbu_to_microns $far] \
      [ord::dbu_to_microns $spread] [join $ports " "]]
    incr left
    continue
  }
  # The middle of the pins, with the cell kept inside its strip or the core
  set area $core
  if { $group != "NULL" } {
    set area [lindex [[$group getRegion] getBoundaries] 0]
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - $width / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - $height / 2 }]
  set x [expr { min(max($x, [$area xMin]), [$area xMax] - $width) }]
  set y [expr { min(max($y, [$area yMin]), [$area yMax] - $height) }]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts $report [format "%-50s %7.1f um  moved %.1f um: %s" $name [ord::dbu_to_microns $far] \
    [ord::dbu_to_microns [expr { abs($x - $old_x) + abs($y - $old_y) }]] [join $ports " "]]
  incr moved
}
close $report
if { $moved } {
  estimate_parasitics -placement
  repair_design_helper
}
utl::info FLW 1030 "$moved port registers moved to their pins, $left left where they were (3_port_registers.txt)"
