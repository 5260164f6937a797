set ::macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Signal pins of a DEF: name, layer and box in the DEF's units
proc boundary_pins { def_file } {
  set channel [open $def_file]
  set pins {}
  set units 0
  set inside 0
  while { [gets $channel line] >= 0 } {
    if { !$inside } {
      regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
      if { [string match "PINS *" $line] } {
        set inside 1
      }
      continue
    }
    if { [string match "END PINS*" $line] } {
      break
    }
    if { [regexp {^\s*- (\S+) \+ NET} $line -> name] } {
      set special [string match "*+ SPECIAL*" $line]
      set layer ""
      continue
    }
    if { $special } {
      continue
    }
    if { [regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer x0 y0 x1 y1] } {
      continue
    }
    if { [regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> status x y orient] } {
      if { $orient != "N" || $layer == "" } {
        utl::error FLW 980 "pin $name in $def_file has orientation $orient or no layer, which the derivative can't copy"
      }
      lappend pins [list $name $layer [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
    }
  }
  close $channel
  if { $units == 0 || [llength $pins] == 0 } {
    utl::error FLW 981 "no units or no signal pins found in $def_file"
  }
  return [list $units $pins]
}

# Macros of a DEF: name, master, origin and orientation
proc boundary_macros { def_file masters } {
  set channel [open $def_file]
  set macros {}
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> name master x y orient] &&
         [lsearch -exact $masters $master] >= 0 } {
      lappend macros [list $name $master $x $y $orient]
    }
    if { [string match "END COMPONENTS*" $line] } {
      break
    }
  }
  close $channel
  return $macros
}

# DEF units to the database's
proc boundary_scale { units } {
  set dbu [[ord::get_db_block] getDefUnits]
  if { $dbu % $units != 0 } {
    utl::error FLW 982 "database units $dbu are no multiple of the DEF's $units"
  }
  return [expr { $dbu / $units }]
}

# The block's pins and macros against the DEF, one line for each difference
proc boundary_differences { def_file } {
  set block [ord::get_db_block]
  lassign [boundary_pins $def_file] units pins
  set scale [boundary_scale $units]
  set found {}
  set named {}
  foreach pin $pins {
    lassign $pin name layer x0 y0 x1 y1
    dict set named $name 1
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
      lappend found "pin $name is not a port of the block"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$bpin getPlacementStatus]]
      }
    }
    set wanted [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr { $value * $scale } }] FIRM]
    if { $boxes != [list $wanted] } {
      lappend found "pin $name is $boxes, not $wanted"
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { ![dict exists $named [$bterm getName]] } {
      lappend found "port [$bterm getName] has no pin in $def_file"
    }
  }
  foreach macro [boundary_macros $def_file $::macro_masters] {
    lassign $macro name master x y orient
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend found "macro $name is not in the block"
      continue
    }
    set box [$inst getBBox]
    set place [list [$box xMin] [$box yMin] [def_orient [$inst getOrient]]]
    set wanted [list [expr { $x * $scale }] [expr { $y * $scale }] $orient]
    if { $place != $wanted } {
      lappend found "macro $name lies at $place, not $wanted"
    }
  }
  return $found
}

proc def_orient { orient } {
  return [dict get {R0 N MX FS R180 S MY FN} $orient]
}
