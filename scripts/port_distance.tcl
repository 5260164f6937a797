# ONE CORNER
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# LAYOUT
# The routed database is timed with its extracted parasitics. A placed DEF has
# no wires yet, so its net delays are estimated from the placement.
if { [info exists ::env(CHECK_DB)] } {
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  set wires "extracted parasitics"
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  read_sdc $::env(CHECK_SDC)
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set wires "placement estimates"
}
set block [ord::get_db_block]

proc um { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Sum of the wire arcs of a path: each step that ends on a cell input or an
# output port is a wire.
proc wire_delay { path_end } {
  set total 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $pin is_port] } {
      set load [expr { [get_property $pin direction] == "output" }]
    } else {
      set load [expr { [get_property $pin direction] == "input" }]
    }
    if { $load && $previous != "" } {
      set total [expr { $total + $arrival - $previous }]
    }
    set previous $arrival
  }
  return [format %.4f $total]
}

# Register or macro pin with its location
proc register_line { port pin path_end } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return "path $port [get_full_name $pin] [um $x] [um $y] [wire_delay $path_end]"
}

# PORTS
set out [open $::env(CHECK_REPORT) w]
puts $out "wires $wires"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set direction [string tolower [$bterm getIoType]]
  puts $out "port $name $direction [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]"
  if { [lsearch -exact $::env(PORT_BROADCAST) $name] >= 0 } {
    puts $out "broadcast $name"
    continue
  }

  set port [get_ports $name]
  set lines {}
  if { $direction == "input" } {
    foreach path_end [find_timing_paths -from $port -path_delay max -unconstrained \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path_end endpoint]
      if { [get_full_name $end] == $name } {
        continue
      } elseif { [get_property $end is_port] } {
        lappend lines "through $name [get_full_name $end]"
      } else {
        lappend lines [register_line $name $end $path_end]
      }
    }
  } else {
    foreach path_end [find_timing_paths -to $port -path_delay max -unconstrained \
                        -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
      set start [get_property $path_end startpoint]
      if { [get_property $start is_port] } {
        lappend lines "through $name [get_full_name $start]"
      } else {
        lappend lines [register_line $name $start $path_end]
      }
    }
  }

  # A port without paths is named with the cells on its net, such as a tie cell.
  if { [llength $lines] == 0 } {
    set masters {}
    set net [$bterm getNet]
    if { $net != "NULL" } {
      foreach iterm [$net getITerms] {
        lappend masters [[[$iterm getInst] getMaster] getName]
      }
    }
    lappend lines "nopath $name [join [lsort -unique $masters] ,]"
  }
  puts $out [join [lsort -unique $lines] "\n"]
}
close $out
