source flow/bet_top/placing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# rst_n behind its port buffer
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set reset_buffer [$iterm getInst]
  }
}
set reset_net [[$reset_buffer findITerm Y] getNet]
lassign [box_centre [$reset_buffer getBBox]] start_x start_y
$reset_buffer swapMaster [[ord::get_db] findMaster $reset_repeater]

# the loads behind the buffers and inverter pairs that synthesis put on the
# net, which the route replaces
proc reset_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      lappend loads $iterm
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[string match BUF* $master]} {
      lappend ::reset_removed $inst
      lappend loads {*}[reset_loads $output]
      continue
    }
    set pairs {}
    foreach next [$output getITerms] {
      if {[$next isInputSignal] && [string match INV* [[[$next getInst] getMaster] getName]]} {
        lappend pairs [$next getInst]
      } elseif {[$next isInputSignal]} {
        set pairs {}
        break
      }
    }
    if {$pairs eq ""} {
      lappend loads $iterm
      continue
    }
    lappend ::reset_removed $inst
    foreach second $pairs {
      lappend ::reset_removed $second
      lappend loads {*}[reset_loads [[$second findITerm Y] getNet]]
    }
  }
  return $loads
}
set reset_removed {}
set loads [reset_loads $reset_net]
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $reset_removed {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# repeaters
# up the west strip and along the north strip, where the port gates of
# rpt_ready sit, evenly spaced
set route_x [expr {$west_strip / 2.0}]
set route_y [expr {$die_height - $north_strip / 2.0}]
set points [list $start_x $start_y $route_x $start_y $route_x $route_y [expr {$die_width - $west_strip}] $route_y]
set lengths {}
set total 0.0
foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
  set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  lappend lengths $piece
  set total [expr {$total + $piece}]
}
set count [expr {max(1, int(ceil($total / $reset_step - 1e-6)))}]
set nodes [list [list $reset_net $start_x $start_y]]
set net $reset_net
set repeaters {}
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
  set x [expr {$x0 + $share * ($x1 - $x0)}]
  set y [expr {$y0 + $share * ($y1 - $y0)}]
  set name reset_route_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $reset_repeater] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  $inst setPlacementStatus FIRM
  lappend repeaters $name
  lappend nodes [list $output $x $y]
  set net $output
}

# the synchronizer's first stage and test bypass sit by the port, and take a
# branch of their own, which hold repair may pad
set sync_loads {}
set route_loads {}
foreach iterm $loads {
  if {[string match u_core_reset_sync.* [[$iterm getInst] getName]]} {
    lappend sync_loads $iterm
  } else {
    lappend route_loads $iterm
  }
}
set sync_tap [odb::dbInst_create $block [[ord::get_db] findMaster $reset_tap] reset_route_sync]
set sync_net [odb::dbNet_create $block reset_route_sync_net]
[$sync_tap findITerm A] connect $reset_net
[$sync_tap findITerm Y] connect $sync_net
lassign [box_centre [[[lindex $sync_loads 0] getInst] getBBox]] x y
place_near $sync_tap $x $y
foreach iterm $sync_loads {
  $iterm connect $sync_net
}

# each other load takes the nearest node
foreach iterm $route_loads {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  set best ""
  foreach node $nodes {
    lassign $node node_net node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node_net
      set best_distance $distance
    }
  }
  $iterm connect $best
}

# repair would cut the route's nets with repeaters of its own
set_dont_touch [concat [list [$reset_buffer getName]] $repeaters]
set reset_nets [lmap node $nodes {[lindex $node 0] getName}]
set_dont_touch [get_nets [concat [list [[[$block findBTerm rst_n] getNet] getName]] $reset_nets]]
keep_on_layers $reset_layers $reset_nets
puts [format "reset route: %d repeaters over %.1f um for %d loads, %d cells of synthesis removed" \
  [llength $repeaters] $total [llength $loads] [llength $reset_removed]]
