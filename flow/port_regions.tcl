set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_ROW_HALO)]
set strip [ord::microns_to_dbu $::env(BANK_REGISTER_STRIP)]
set depth [ord::microns_to_dbu $::env(PORT_REGISTER_STRIP)]
set levels 12

# Clocks, resets and the mode pins reach every register, and the scan pins are
# joined to the chains later by location.
set ::broadcast {clk clk_cfg rst_n rst_cfg_n scan_en test_mode scan_in* scan_out*}

proc is_broadcast { name } {
  foreach pattern $::broadcast {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc is_register { inst } {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc passes_through { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![string match *gcp* [$master getName]] }]
}

proc signal_iterms { inst output } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL" } {
      continue
    }
    if { ($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal]) } {
      lappend found $iterm
    }
  }
  return $found
}

# Registers whose D is reached from the net within a few gates
proc registers_after { net levels } {
  set found {}
  set frontier [list $net]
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
        } elseif { [passes_through $reader] } {
          foreach output [signal_iterms $reader 1] {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Registers whose Q reaches the net within a few gates
proc registers_before { net levels } {
  set found {}
  set frontier [list $net]
  for { set level 0 } { $level < $levels } { incr level } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        if { [is_register $driver] } {
          lappend found $driver
        } elseif { [passes_through $driver] } {
          foreach input [signal_iterms $driver 0] {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# MACRO EDGES
# The same edges as the pin regions: the openings between the north and south
# banks, the middle band and the map macros' pin channel.
set north_edges {}
set south_top [$core yMin]
set north_bottom [$core yMax]
set map_tops {}
set map_bottoms {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    lappend map_tops [$box yMax]
    lappend map_bottoms [$box yMin]
  } elseif { [$box yMax] == [$core yMax] } {
    lappend north_edges [list [$box xMin] [$box xMax]]
    set north_bottom [expr { min($north_bottom, [$box yMin]) }]
  } else {
    set south_top [expr { max($south_top, [$box yMax]) }]
  }
}
set north_edges [lsort -integer -index 0 $north_edges]
set opening {0 0}
for { set i 1 } { $i < [llength $north_edges] } { incr i } {
  set left [lindex $north_edges [expr { $i - 1 }] 1]
  set right [lindex $north_edges $i 0]
  if { $right - $left > [lindex $opening 1] - [lindex $opening 0] } {
    set opening [list $left $right]
  }
}
set opening_x0 [expr { [lindex $opening 0] + $halo }]
set opening_x1 [expr { [lindex $opening 1] - $halo }]
set channel_y0 [expr { [tcl::mathfunc::min {*}$map_tops] + $strip }]
set channel_y1 [expr { [tcl::mathfunc::max {*}$map_bottoms] - $strip }]

# STRIPS BY EDGE
# Each strip lies against the core edge where its pins are, clear of the bank
# register strips. The east strip, in the mouth of the map macros' channel, is
# twice as deep, because it also holds the whole release unit.
set strips [dict create \
  west  [list [$core xMin] [expr { $south_top + $strip }] [expr { [$core xMin] + $depth }] [expr { $north_bottom - $strip }]] \
  east  [list [expr { [$core xMax] - 2 * $depth }] $channel_y0 [$core xMax] $channel_y1] \
  north [list $opening_x0 [expr { [$core yMax] - $depth }] $opening_x1 [$core yMax]] \
  south [list $opening_x0 [$core yMin] $opening_x1 [expr { [$core yMin] + $depth }]]]
set edge_of_group [dict create tok west cfg west rel east mf north fs south]

# BOUNDARY REGISTERS
# A register joins the strip of the one edge whose ports it meets within three
# gates. Registers already kept along a macro edge stay there.
set owners [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [is_broadcast $name] || $net == "NULL" } {
    continue
  }
  set group [lindex [split $name _] 0]
  if { ![dict exists $edge_of_group $group] } {
    utl::error FLW 960 "port $name belongs to no port group"
  }
  if { [$bterm getIoType] == "INPUT" } {
    set registers [registers_after $net $levels]
  } else {
    set registers [registers_before $net $levels]
  }
  foreach register $registers {
    if { [$register getGroup] == "NULL" } {
      dict lappend owners [$register getName] [dict get $edge_of_group $group]
    }
  }
}

# The release unit's state follows rel_ready and rel_start, so all of its
# registers stand by the release pins.
foreach inst [$block getInsts] {
  if { [is_register $inst] && [$inst getGroup] == "NULL" && [string match release_control.* [$inst getName]] } {
    dict set owners [$inst getName] east
  }
}

dict for {edge box} $strips {
  set name "${edge}_port_registers"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  dict for {register edges} $owners {
    set edges [lsort -unique $edges]
    if { [llength $edges] == 1 && [lindex $edges 0] == $edge } {
      $group addInst [$block findInst $register]
      incr members
    }
  }
  utl::info FLW 961 "$edge edge: $members port registers kept within [ord::dbu_to_microns $depth] um of the core edge"
}
