# The patch of flow/meco/patch.tcl on the spare-cell revision's final
# database, in metal only: each gate takes the nearest free spare of its
# kind, and only pins are connected. No cell is added, removed, moved or
# resized. The patched layout is written as DEF with the wiring of every net
# whose pins changed taken out, and those nets are listed for the router.
read_db $::env(MECO_START)
set block [ord::get_db_block]
set ::block $block
set ::report [open $::env(MECO_DIR)/patch.txt w]
set ::changed [dict create]
set ::used [dict create]
set ::patch_nets [dict create]

# Spares whose pins the router found shut in by the held wiring in an earlier
# round are passed by.
set ::excluded [dict create]
if { [file exists $::env(MECO_DIR)/no_access.txt] } {
  set source [open $::env(MECO_DIR)/no_access.txt]
  foreach name [split [string trim [read $source]] "\n"] {
    dict set ::excluded $name 1
  }
  close $source
}

# SPARE KINDS
set ::kinds [dict create \
  inv {sg13g2_inv_1} nand2 {sg13g2_nand2_1 sg13g2_nand2_2} nor2 {sg13g2_nor2_1 sg13g2_nor2_2} \
  and2 {sg13g2_and2_1} or2 {sg13g2_or2_1} xor2 {sg13g2_xor2_1} xnor2 {sg13g2_xnor2_1} mux2 {sg13g2_mux2_1} \
  a21oi {sg13g2_a21oi_1} o21ai {sg13g2_o21ai_1} buf_2 {sg13g2_buf_2} buf_4 {sg13g2_buf_4} buf_8 {sg13g2_buf_8} \
  delay {sg13g2_dlygate4sd3_1} diode {sg13g2_antennanp}]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc mark_changed { net } {
  dict set ::changed [$net getName] 1
}

# A signal is an instance pin (the net on it) or a net by name
proc signal_net { name } {
  if { [dict exists $::patch_nets $name] } {
    return [$::block findNet $name]
  }
  if { [regexp {^(.*)/([A-Z][A-Za-z_0-9\[\]]*)$} $name -> inst_name pin] } {
    set inst [$::block findInst $inst_name]
    if { $inst == "NULL" } {
      utl::error FLW 1201 "the patch names no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set net [$::block findNet $name]
  }
  if { $net == "NULL" } {
    utl::error FLW 1202 "the patch's signal $name has no net"
  }
  return $net
}

proc pin_net { name } {
  return [[signal_net $name] getName]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_free_spare { inst masters } {
  if { ![string match spare_* [$inst getName]] || [dict exists $::used [$inst getName]] ||
       [dict exists $::excluded [$inst getName]] } {
    return 0
  }
  if { [lsearch -exact $masters [[$inst getMaster] getName]] < 0 } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

# A gate of the patch: its output net, its inputs in the cell's pin order,
# and with -to the instances that it feeds, which draw it towards them
proc gate { kind output args } {
  set loads {}
  if { [set at [lsearch $args -to]] >= 0 } {
    set loads [lrange $args [expr { $at + 1 }] end]
    set args [lrange $args 0 [expr { $at - 1 }]]
  }
  if { ![dict exists $::kinds $kind] } {
    utl::error FLW 1203 "no spare kind $kind"
  }
  # The gate is drawn to the instances after -to, or else to the drivers of
  # its inputs that the layout already has, or else to the patch's gates
  # before it.
  set nets {}
  set existing {}
  set patch {}
  foreach name $args {
    set net [signal_net $name]
    lappend nets $net
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    if { [dict exists $::patch_nets [$net getName]] } {
      lappend patch [centre $driver]
    } else {
      lappend existing [centre $driver]
    }
  }
  set points {}
  foreach name $loads {
    lappend points [centre [$::block findInst $name]]
  }
  if { [llength $points] == 0 } {
    set points [expr { [llength $existing] > 0 ? $existing : $patch }]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr { $x / [llength $points] }]
  set y [expr { $y / [llength $points] }]

  set best "NULL"
  foreach inst [$::block getInsts] {
    if { ![is_free_spare $inst [dict get $::kinds $kind]] } {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 1204 "no free spare $kind left for $output"
  }
  dict set ::used [$best getName] 1

  set inputs {}
  foreach iterm [$best getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != [llength $nets] } {
    utl::error FLW 1205 "$output: [$best getName] has [llength $inputs] inputs, the patch gives [llength $nets]"
  }
  foreach iterm $inputs net $nets {
    set old [$iterm getNet]
    if { $old != "NULL" } {
      mark_changed $old
      $iterm disconnect
    }
    $iterm connect $net
    mark_changed $net
    puts $::report [format "connect %s/%s  %s -> %s" [$best getName] [[$iterm getMTerm] getName] \
      [expr { $old == "NULL" ? "open" : [$old getName] }] [$net getName]]
  }
  set net [odb::dbNet_create $::block $output]
  dict set ::patch_nets $output 1
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
      puts $::report [format "connect %s/%s  open -> %s" [$best getName] [[$iterm getMTerm] getName] $output]
    }
  }
  mark_changed $net
  puts $::report [format "spare %-22s %-20s %-18s %7.1f um from (%.1f, %.1f)" [$best getName] \
    [[$best getMaster] getName] $output [ord::dbu_to_microns $best_distance] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A load pin moved to another net
proc rewire { pin name } {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set iterm [[$::block findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  set net [signal_net $name]
  mark_changed $old
  $iterm disconnect
  $iterm connect $net
  mark_changed $net
  puts $::report [format "connect %s  %s -> %s" $pin [$old getName] [$net getName]]
}

# Every load of one tie cell moved to another
proc retie { from to } {
  set from_net [[lindex [[$::block findInst $from] getITerms] [tie_output $from]] getNet]
  set to_net [[lindex [[$::block findInst $to] getITerms] [tie_output $to]] getNet]
  if { $from_net == "NULL" || $to_net == "NULL" } {
    utl::error FLW 1206 "tie cell $from or $to has no output net"
  }
  foreach iterm [$from_net getITerms] {
    if { [$iterm isInputSignal] } {
      set inst [$iterm getInst]
      $iterm disconnect
      $iterm connect $to_net
      puts $::report [format "connect %s/%s  %s -> %s" [$inst getName] [[$iterm getMTerm] getName] \
        [$from_net getName] [$to_net getName]]
    }
  }
  mark_changed $from_net
  mark_changed $to_net
}

proc tie_output { name } {
  set index 0
  foreach iterm [[$::block findInst $name] getITerms] {
    if { [$iterm isOutputSignal] } {
      return $index
    }
    incr index
  }
  utl::error FLW 1207 "$name has no output"
}

# PATCH
# Don't-touch marks guard the spares against repair in the flow, and are
# lifted here so that their pins can be connected.
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || [string match *marker* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
source $::env(MECO_PATCH)

# Hold and slew repairs of earlier rounds
set ::long_nets [dict create]
proc long_net { name } {
  dict set ::long_nets $name 1
}
if { [file exists $::env(MECO_DIR)/hold_patch.tcl] } {
  source $::env(MECO_DIR)/hold_patch.tcl
}

# LONG NETS
# Where the patch's loads lie more than MECO_BUFFER_SPAN um from their
# driver, they are moved behind a free spare buffer within MECO_BUFFER_REACH
# um of the driver, the strongest drive for the longest spans, since no cell
# can be added and the slew limit holds in metal as well. The net's other
# loads stay where they are. A net that an earlier round found over the slew
# limit is buffered first, whatever its span, and may take a buf_2.
proc patch_span { driver loads } {
  lassign [centre $driver] x0 y0
  set x1 $x0
  set y1 $y0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    set x0 [expr { min($x0, $x) }]
    set y0 [expr { min($y0, $y) }]
    set x1 [expr { max($x1, $x) }]
    set y1 [expr { max($y1, $y) }]
  }
  return [expr { ($x1 - $x0) + ($y1 - $y0) }]
}

set limit [ord::microns_to_dbu $::env(MECO_BUFFER_SPAN)]
set reach [ord::microns_to_dbu $::env(MECO_BUFFER_REACH)]
set buffered 0
set long_first [lsort [dict keys $::long_nets]]
foreach name [lsort [dict keys $::changed]] {
  if { ![dict exists $::long_nets $name] } {
    lappend long_first $name
  }
}
foreach name $long_first {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 1208 "no net $name to buffer"
  }
  set forced [dict exists $::long_nets $name]
  set driver [net_driver $net]
  if { $driver == "NULL" || [string match *tie* [[$driver getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [dict exists $::used [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set span [patch_span $driver $loads]
  if { $span <= $limit && !$forced } {
    continue
  }
  lassign [centre $driver] x y
  set best "NULL"
  set buffer_kinds [expr { $span > 2 * $limit ? {buf_8 buf_4} : {buf_4 buf_8} }]
  if { $forced } {
    lappend buffer_kinds buf_2
  }
  foreach kind $buffer_kinds {
    foreach inst [$block getInsts] {
      if { ![is_free_spare $inst [dict get $::kinds $kind]] } {
        continue
      }
      lassign [centre $inst] sx sy
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $distance <= $reach && ($best == "NULL" || $distance < $best_distance) } {
        set best $inst
        set best_distance $distance
      }
    }
    if { $best != "NULL" } {
      break
    }
  }
  if { $best == "NULL" } {
    puts $::report [format "unbuffered %s: its patch loads span %.1f um, and no free spare buffer lies within %s um of its driver" \
      $name [ord::dbu_to_microns $span] $::env(MECO_BUFFER_REACH)]
    continue
  }
  dict set ::used [$best getName] 1
  set output "${name}_buffered"
  regsub -all {[\\\[\]$]} $output {_} output
  set buffered_net [odb::dbNet_create $block $output]
  dict set ::patch_nets $output 1
  set input [$best findITerm A]
  set old [$input getNet]
  mark_changed $old
  $input disconnect
  $input connect $net
  [$best findITerm X] connect $buffered_net
  puts $::report [format "connect %s/A  %s -> %s" [$best getName] [$old getName] $name]
  puts $::report [format "connect %s/X  open -> %s" [$best getName] $output]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
    puts $::report [format "connect %s/%s  %s -> %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name $output]
  }
  mark_changed $buffered_net
  puts $::report [format "spare %-22s %-20s %-18s %7.1f um from the driver of %s, whose patch loads span %.1f um" [$best getName] \
    [[$best getMaster] getName] $output [ord::dbu_to_microns $best_distance] $name [ord::dbu_to_microns $span]]
  incr buffered
}
utl::info FLW 1215 "$buffered long nets buffered with spare buffers"

# WIRES OF THE CHANGED NETS
set names [lsort [dict keys $::changed]]
foreach name $names {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $::env(MECO_DIR)/patch_nets.txt w]
puts $out [join $names "\n"]
close $out
puts $::report "\nspares used: [dict size $::used], nets to route: [llength $names]"
puts $::report "spares passed by for want of pin access: [lsort [dict keys $::excluded]]"
close $::report
write_def $::env(MECO_DIR)/patched.def
utl::info FLW 1208 "[dict size $::used] spares used, [llength $names] nets to route"
