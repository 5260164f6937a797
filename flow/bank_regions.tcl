set block [ord::get_db_block]
set depth [ord::microns_to_dbu $::env(BANK_REGISTER_STRIP)]
set levels 3

proc is_register { inst } {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc output_iterms { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend found $iterm
    }
  }
  return $found
}

proc input_iterms { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend found $iterm
    }
  }
  return $found
}

# Registers within a few gates ahead of the macro's address, data, mask and
# control pins. Clock, delay and BIST pins are left out.
proc input_registers { macro levels } {
  set found {}
  set frontier {}
  foreach iterm [input_iterms $macro] {
    if { [regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} [[$iterm getMTerm] getName]] } {
      lappend frontier [$iterm getNet]
    }
  }
  for { set level 0 } { $level < $levels } { incr level } {
    set next {}
    foreach net $frontier {
      if { [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        if { [is_register $driver] } {
          lappend found $driver
        } elseif { ![[$driver getMaster] isBlock] && ![string match *gcp* [[$driver getMaster] getName]] } {
          foreach input [input_iterms $driver] {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Registers within a few gates behind the macro's outputs
proc output_registers { macro levels } {
  set found {}
  set frontier {}
  foreach iterm [output_iterms $macro] {
    lappend frontier [$iterm getNet]
  }
  for { set level 0 } { $level < $levels } { incr level } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set reader [$iterm getInst]
        if { [is_register $reader] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            lappend found $reader
          }
        } elseif { ![[$reader getMaster] isBlock] } {
          foreach output [output_iterms $reader] {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# REGISTERS BY MACRO
set owners [dict create]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  foreach register [concat [input_registers $inst $levels] [output_registers $inst $levels]] {
    dict lappend owners [$register getName] [$inst getName]
  }
}

# STRIPS
# Each macro's input and output registers are kept in a strip along its pin
# edge, so that the SRAM inputs see short wires and the read data, which comes
# 6.4 ns into the cycle, reaches its register in time. A register joins the
# strip of the one macro that it feeds or reads within three gates. One that
# several macros share is left to the placer.
foreach macro $macros {
  set box [$macro getBBox]
  if { [$macro getOrient] == "R0" } {
    set y0 [expr { [$box yMin] - $depth }]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr { [$box yMax] + $depth }]
  }
  set name "[$macro getName]_registers"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  dict for {register names} $owners {
    if { [llength [lsort -unique $names]] == 1 && [lindex $names 0] == [$macro getName] } {
      $group addInst [$block findInst $register]
      incr members
    }
  }
  utl::info FLW 950 "[$macro getName]: $members registers kept along its pin edge"
}

# PORT REGISTERS
source [file join $::env(FLOW_DIR) port_regions.tcl]
