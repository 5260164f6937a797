# PLAN
# A column buffer for each column of gates drives the gates of its column
# from the middle line between the top and bottom rows of gates. A root
# buffer beside the test_mode pin's own buffer drops to that line, and the
# trunk runs along it east and west through the column buffers, with
# repeaters wherever two buffers lie over 700 um apart, which keeps the
# slews under the limit at the slow corner.
set block [ord::get_db_block]
set span [ord::microns_to_dbu 700.0]
set column_width [ord::microns_to_dbu 50.0]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# The tree taps test_mode behind the one buffer on the pin's net. The pin's
# net then keeps its wire and load, and so the abstract's antenna figures.
set port_loads [[[$block findBTerm test_mode] getNet] getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if { [llength $port_loads] != 1 || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]] } {
  error "the test_mode pin's net must drive one buffer alone"
}
set tap [[$port_buffer findITerm X] getNet]
lassign [center [$port_buffer getBBox]] tap_x tap_y

# GATES BY COLUMN
set gates {}
foreach name $::men_gates {
  lappend gates [list $name {*}[center [[$block findInst $name] getBBox]]]
}
set gates [lsort -integer -index 1 $gates]
set heights [lmap gate $gates { lindex $gate 2 }]
set middle_y [expr { ([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2 }]

set columns {}
set members {}
foreach gate [concat $gates {{}}] {
  lassign $gate name x
  if { [llength $members] > 0 && ($name == "" || $x - [lindex $members 0 1] > $column_width) } {
    set mean [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] }]
    lappend columns [list $mean $members]
    set members {}
  }
  if { $name != "" } {
    lappend members $gate
  }
}

# TREE
# Nodes are name -> {x y parent}, the gates being leaves under their column.
set nodes [dict create]
proc add_node { name x y parent } {
  dict set ::nodes $name [list $x $y $parent]
}

proc add_leg { from name x y prefix } {
  lassign [dict get $::nodes $from] from_x from_y
  set length [expr { abs($x - $from_x) + abs($y - $from_y) }]
  set repeaters [expr { int(ceil(double($length) / $::span)) - 1 }]
  set parent $from
  for {set i 1} {$i <= $repeaters} {incr i} {
    set share [expr { double($i) / ($repeaters + 1) }]
    set repeater $prefix[incr ::repeater_count($prefix)]
    add_node $repeater [expr { round($from_x + $share * ($x - $from_x)) }] \
      [expr { round($from_y + $share * ($y - $from_y)) }] $parent
    set parent $repeater
  }
  add_node $name $x $y $parent
}

add_node root $tap_x $tap_y ""
add_leg root middle $tap_x $middle_y drop

set west {}
set east {}
set number 0
foreach column $columns {
  lassign $column x members
  set name column[incr number]
  if { $x < $tap_x } {
    set west [linsert $west 0 [list $name $x $members]]
  } else {
    lappend east [list $name $x $members]
  }
}
foreach {side chain} [list west $west east $east] {
  set from middle
  foreach column $chain {
    lassign $column name x members
    add_leg $from $name $x $middle_y $side
    foreach member $members {
      add_node {*}$member $name
    }
    set from $name
  }
}

# BUFFERS AND NETS
set buffers [lmap name [dict keys $nodes] { expr { $name in $::men_gates ? [continue] : $name } }]
foreach name $buffers {
  lassign [dict get $nodes $name] x y
  set buffer [odb::dbInst_create $block $buffer_master feco_test_mode_buf_$name]
  place_near $buffer $x $y
  [$buffer findITerm X] connect [odb::dbNet_create $block feco_test_mode_$name]
}
dict for {name node} $nodes {
  set parent [lindex $node 2]
  set net [expr { $parent == "" ? $tap : [$block findNet feco_test_mode_$parent] }]
  set inst [$block findInst [expr { $name in $::men_gates ? $name : "feco_test_mode_buf_$name" }]]
  [$inst findITerm A] connect $net
}

# REPORT
set out [open $::env(FECO_DIR)/2_tree.txt w]
puts $out "test_mode taken from [$tap getName], the output of [$port_buffer getName] at [microns [list $tap_x $tap_y]]"
puts $out "middle line at y [format %.2f [ord::dbu_to_microns $middle_y]]"
puts $out [format "%-30s %-12s %-20s %-20s %8s  %s" buffer master planned placed "net um" loads]
foreach name $buffers {
  lassign [dict get $nodes $name] x y
  set buffer [$block findInst feco_test_mode_buf_$name]
  set net [$block findNet feco_test_mode_$name]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getBBox]] pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
    if { [$iterm isInputSignal] } {
      lappend loads [[$iterm getInst] getName]
    }
  }
  set length [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
  puts $out [format "%-30s %-12s %-20s %-20s %8.1f  %s" [$buffer getName] [$buffer_master getName] \
    [microns [list $x $y]] [microns [$buffer getLocation]] $length [join [lsort $loads] " "]]
}
close $out
set ::tree_cells [cell_places]
write_db $::env(FECO_DIR)/2_tree.odb
