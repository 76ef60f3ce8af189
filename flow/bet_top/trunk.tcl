set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

source flow/bet_top/placing.tcl

# the output net is named after the buffer, with a suffix, since a netlist
# keeps instance and net names apart in one scope
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  lappend ::clock_structure $inst
  return $output
}

# repeaters evenly spaced along a path of points, the first one step after its
# start and the last at its end
proc buffer_along {name master step points input} {
  set lengths {}
  set total 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $piece
    set total [expr {$total + $piece}]
  }
  set count [expr {max(1, int(ceil($total / $step - 1e-6)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$total * $index / $count}]
    set piece 0
    foreach length $lengths {
      if {$along <= $length + 1e-6} {
        break
      }
      set along [expr {$along - $length}]
      incr piece
    }
    lassign [lrange $points [expr {2 * $piece}] [expr {2 * $piece + 3}]] x0 y0 x1 y1
    set share [expr {$length > 0 ? $along / $length : 0.0}]
    set net [add_clock_buffer ${name}_$index $master \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

# clock pins, found by query
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [box_centre [$clock_port getBBox]] port_x port_y
set partition_pins {}
foreach inst [macros_by_name] {
  dict set partition_pins [$inst getName] [box_centre [[$inst findITerm clk] getBBox]]
}

# the top's sinks leave the port net, which then feeds the root alone
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# trunk geometry
# the partition pins stand in two rows that face the spine, one x for each
# column, so the spine's centre line lies midway between the rows
set columns [lsort -real -unique [lmap {name point} $partition_pins {lindex $point 0}]]
set pin_rows [lsort -real -unique [lmap {name point} $partition_pins {lindex $point 1}]]
set spine_y [expr {([lindex $pin_rows 0] + [lindex $pin_rows end]) / 2}]
set centre_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set strip_x [expr {[[[lindex [macros_by_name] 0] getBBox] xMin] / 2.0 / $dbu}]
puts [format "trunk: port at %.2f %.2f, west strip at x %.2f, spine at y %.2f, centre at x %.2f, columns at %s" \
  $port_x $port_y $strip_x $spine_y $centre_x [join [lmap x $columns {format %.2f $x}] { }]]

# trunk
# from a root beside the corner pin up the west strip and along the spine
set clock_structure {}
set net [add_clock_buffer clock_trunk_0 $trunk_buffer $strip_x $port_y $clock_net]
set net [buffer_along clock_trunk $trunk_buffer $trunk_step \
  [list $strip_x $port_y $strip_x $spine_y $centre_x $spine_y] $net]
set centre_net $net

# h-tree
# the centre feeds the middle of each half, which feeds its columns
set half_count [expr {[llength $columns] / 2}]
set column_nets {}
set half_nets {}
foreach half [list [lrange $columns 0 $half_count-1] [lrange $columns $half_count end]] side {west east} {
  set half_x [expr {[tcl::mathop::+ {*}$half] / [llength $half]}]
  set half_net [buffer_along clock_${side} $trunk_buffer $trunk_step [list $centre_x $spine_y $half_x $spine_y] $net]
  foreach x $half {
    set column [lsearch -exact $columns $x]
    set column_net [buffer_along clock_column${column} $trunk_buffer $trunk_step [list $half_x $spine_y $x $spine_y] $half_net]
    dict set column_nets $column $column_net
    dict set half_nets $column $half_net
  }
}

# partition pin drivers
# one for each pin, two rows off the centre line on the pin's side
foreach {name point} $partition_pins {
  lassign $point x y
  set column [lsearch -exact $columns $x]
  set offset [expr {$y > $spine_y ? 2 * $row_height : -2 * $row_height}]
  set driver_net [add_clock_buffer ${name}_clock_driver $pin_driver $x [expr {$spine_y + $offset}] [dict get $column_nets $column]]
  [[$block findInst $name] findITerm clk] connect $driver_net
}

proc nearest_column {columns inst} {
  lassign [box_centre [$inst getBBox]] x y
  set best 0
  foreach candidate $columns {
    if {abs($candidate - $x) < abs([lindex $columns $best] - $x)} {
      set best [lsearch -exact $columns $candidate]
    }
  }
  return $best
}

# clock gates
# each gate is copied into every column that holds some of its registers, so
# that a gated branch spans one column like a plain leaf and keeps step with it
# at every corner
set gate_clocks {}
set plain_sinks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    lappend plain_sinks $iterm
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set by_column {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      dict lappend by_column [nearest_column $columns [$load getInst]] $load
    }
  }
  set home [nearest_column $columns $inst]
  if {![dict exists $by_column $home]} {
    set home [lindex [dict keys $by_column] 0]
  }
  dict for {column loads} $by_column {
    if {$column == $home} {
      lappend gate_clocks [list $iterm $column]
      continue
    }
    set name [$inst getName]_column$column
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $loads {
      $load disconnect
      $load connect $copy_net
    }
    place_near $copy [lindex $columns $column] $spine_y
    lappend gate_clocks [list [$copy findITerm CLK] $column]
  }
}

# leaf heads
# each column has one head for the top's registers nearest it and one for each
# clock gate in it, hung one level above the column node; every head is padded
# alone later, and hanging them early leaves room for that
set leaf_groups {}
set leaf_roots {}
foreach item $gate_clocks {
  lassign $item iterm column
  set inst [$iterm getInst]
  set head clock_gate_[dict size $leaf_groups]
  set head_net [add_clock_buffer $head $leaf_head [lindex $columns $column] [expr {$spine_y + $row_height}] [dict get $half_nets $column]]
  $iterm connect $head_net
  set gated_net [[$inst findITerm GCLK] getNet]
  dict set leaf_groups $head [lmap load [$gated_net getITerms] {
    expr {[$load isInputSignal] ? "[[$load getInst] getName]/[[$load getMTerm] getName]" : [continue]}
  }]
  lappend leaf_roots $gated_net
}
set column_sinks {}
foreach iterm $plain_sinks {
  dict lappend column_sinks [nearest_column $columns [$iterm getInst]] $iterm
}
dict for {column iterms} $column_sinks {
  set head clock_leaf_$column
  set head_net [add_clock_buffer $head $leaf_head [lindex $columns $column] [expr {$spine_y - $row_height}] [dict get $half_nets $column]]
  foreach iterm $iterms {
    $iterm connect $head_net
  }
  dict set leaf_groups $head [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend leaf_roots $head_net
}
puts "trunk: [llength $clock_structure] buffers, [dict size $partition_pins] partition pins,\
 [dict size $leaf_groups] leaf heads for [llength [concat {*}[dict values $leaf_groups]]] sinks"

# the trunk keeps its cells, places and layers through the tree builder and
# repair; the leaf heads stay free until their branches are padded
global_connect
detailed_placement
set trunk_cells [lmap inst $clock_structure {
  expr {[dict exists $leaf_groups [$inst getName]] ? [continue] : [$inst getName]}
}]
set trunk_nets [list [$clock_net getName]]
foreach name $trunk_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
set_dont_touch $trunk_cells
keep_on_layers $trunk_layers $trunk_nets
