source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source tools/layout_hooks.tcl
source flow/bet_top/placing.tcl
set_thread_count $thread_count

define_corners slow typical fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _TT_} $slow_libs] $macro_typical_libs] {
  read_liberty -corner typical $lib
}
foreach lib [concat $fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1

# sign-off's functional constraints, in which rst_n has its input budget;
# the layout's own keep it bounded as the layout was built
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set timing_corners {slow typical fast}
set reports $build_dir/reports
file mkdir $reports

proc report_reset_paths {} {
  report_checks -from [get_ports rst_n] -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1
  report_checks -from [get_ports rst_n] -path_delay min -corner fast -digits 1
}

extract_parasitics -ext_model_file $rcx_rules
puts "reset eco: routed layout"
report_reset_paths

# rst_n route
# the routed layout holds its timing view of rst_n, bounded as an
# asynchronous pin, so its tree is built again along the west and north strips
# with repeaters at fixed places, M6 along the strip and M7 up it
set reset_repeater BUFx16f_ASAP7_75t_L
set reset_tap BUFx2_ASAP7_75t_L
set reset_inverter INVx8_ASAP7_75t_L
set reset_tap_inverter INVx2_ASAP7_75t_L
set reset_delay BUFx2_ASAP7_75t_R
set reset_step 150.0
set reset_layers M6-M7
set block [ord::get_db_block]
set frozen_places [cell_places]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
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

# synthesis may hand the port gates the inverted reset through one inverter on
# the net; the port buffer then becomes that inverter, so the route starts at
# the port one stage sooner, and the synchronizer's branch inverts back
set route_net $reset_net
set inverter ""
set route_loads {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    set removed_before $reset_removed
    set below [reset_loads [[$inst findITerm Y] getNet]]
    if {[llength $below] > 2} {
      set inverter $inst
      set route_loads $below
      break
    }
    set reset_removed $removed_before
  }
}
if {$inverter ne ""} {
  $reset_buffer swapMaster [[ord::get_db] findMaster $reset_inverter]
  lappend reset_removed $inverter
  set loads [lmap iterm $loads {expr {[$iterm getInst] eq $inverter ? [continue] : $iterm}}]
}
foreach iterm [concat $loads $route_loads] {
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
set nodes [list [list $route_net $start_x $start_y]]
set net $route_net
set repeaters {}
# with the port gates beside their pins along the route, the route is cut
# into equal segments, the root driving the first and each repeater the next,
# and a gate takes the segment that passes it; else a repeater stands at the
# end of each segment and a load takes the nearest node
set gates_at_pins [expr {[info exists reset_gates_to_pins] && $reset_gates_to_pins}]
set last [expr {$gates_at_pins ? $count - 1 : $count}]
for {set index 1} {$index <= $last} {incr index} {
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
  lappend repeaters $name
  lappend nodes [list $output $x $y]
  set net $output
}

# the synchronizer's first stage and test bypass sit by the port, and take a
# branch of their own, which hold repair may pad
set sync_loads {}
set port_loads {}
foreach iterm $loads {
  if {[string match u_core_reset_sync.* [[$iterm getInst] getName]]} {
    lappend sync_loads $iterm
  } else {
    lappend port_loads $iterm
  }
}
if {$inverter eq ""} {
  set route_loads $port_loads
  set port_loads {}
}
set sync_tap [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$inverter eq "" ? $reset_tap : $reset_tap_inverter}]] reset_route_sync]
set sync_net [odb::dbNet_create $block reset_route_sync_net]
# with the reset itself on the route, the branch leaves after the first
# repeater, whose delay its hold needs beside the port
if {$inverter eq "" && [llength $nodes] > 1} {
  [$sync_tap findITerm A] connect [lindex $nodes 1 0]
} else {
  [$sync_tap findITerm A] connect $reset_net
}
[$sync_tap findITerm Y] connect $sync_net
lassign [box_centre [[[lindex $sync_loads 0] getInst] getBBox]] sync_x sync_y
if {$inverter ne ""} {
  # fed from the port's net, the branch starts at the port, and its wire up
  # the strip adds to the delay that the stage's hold needs
  lassign [box_centre [$reset_buffer getBBox]] sync_x sync_y
}
place_near $sync_tap $sync_x $sync_y
foreach iterm [concat $sync_loads $port_loads] {
  $iterm connect $sync_net
}

# port gates by their pins
# where a port gate sits in the spine with a chain of buffers up to its pin,
# the gate goes beside the chain's last buffer, which stays the port's, and
# the rest of the chain carries the gate's data input instead, so that the
# reset reaches the pin from the route through one gate and a buffer; the
# levels whose reset paths miss their budget through those chains set
# reset_gates_to_pins
proc port_chain {inst} {
  # the buffers and inverters from the gate's output to an output port, each
  # with one load, and the port; "" where the output goes anywhere else
  set chain {}
  set net [[$inst findITerm Y] getNet]
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1 && $sinks eq ""} {
      return [list $chain [lindex $bterms 0]]
    }
    if {$bterms ne "" || [llength $sinks] != 1} {
      return ""
    }
    set next [[lindex $sinks 0] getInst]
    set master [[$next getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}
set moved_gates {}
set rewired_nets {}
if {$gates_at_pins} {
  foreach iterm $route_loads {
    set gate [$iterm getInst]
    set found [port_chain $gate]
    if {$found eq ""} {
      continue
    }
    # the chain's last buffer stays the port's buffer, and the gate goes
    # beside it; the rest of the chain must pass its input unchanged
    lassign $found chain bterm
    set port_buffer [lindex $chain end]
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
      continue
    }
    set chain [lrange $chain 0 end-1]
    set inverters 0
    foreach inst $chain {
      if {[string match INV* [[$inst getMaster] getName]]} {
        incr inverters
      }
    }
    set data {}
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && $input ne $iterm} {
        lappend data $input
      }
    }
    if {$inverters % 2 || [llength $data] != 1} {
      continue
    }
    set data [lindex $data 0]
    if {$chain ne ""} {
      set data_net [$data getNet]
      set gate_net [[$gate findITerm Y] getNet]
      set first_input ""
      foreach input [[lindex $chain 0] getITerms] {
        if {[$input isInputSignal]} {
          set first_input $input
        }
      }
      set buffer_input [$port_buffer findITerm A]
      set chain_net [$buffer_input getNet]
      $data disconnect
      $first_input disconnect
      $first_input connect $data_net
      $buffer_input disconnect
      $buffer_input connect $gate_net
      $data connect $chain_net
      lappend rewired_nets $data_net
    }
    lassign [box_centre [$port_buffer getBBox]] buffer_x buffer_y
    place_near $gate $buffer_x $buffer_y
    lappend moved_gates [$gate getName]
    puts [format "reset eco: port gate %s beside the buffer of %s at (%.1f, %.1f) past %d buffers, %s" [$gate getName] \
      [$bterm getName] $buffer_x $buffer_y [llength $chain] [[$gate getMaster] getName]]
  }
}

# the distance along the route of the point on it nearest to x y
proc along_route {points x y} {
  set best ""
  set offset 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set share [expr {$length > 0 ? (($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)) / ($length * $length) : 0.0}]
    set share [expr {min(1.0, max(0.0, $share))}]
    set distance [expr {abs($x0 + $share * ($x1 - $x0) - $x) + abs($y0 + $share * ($y1 - $y0) - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set along [expr {$offset + $share * $length}]
    }
    set offset [expr {$offset + $length}]
  }
  return $along
}

# each other load takes the segment that passes it, or the nearest node
foreach iterm $route_loads {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  if {$gates_at_pins} {
    set segment [expr {min($count - 1, int([along_route $points $x $y] * $count / $total))}]
    $iterm connect [lindex $nodes $segment 0]
    continue
  }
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


# later repair would cut the route's nets with repeaters of its own
set_dont_touch [concat [list [$reset_buffer getName]] $repeaters]
set reset_nets [lmap node $nodes {[lindex $node 0] getName}]
set_dont_touch [get_nets [concat [list [[[$block findBTerm rst_n] getNet] getName]] $reset_nets]]
keep_on_layers $reset_layers $reset_nets
# where the gates sit along the route, its wires are twice as wide and as far
# apart on M6 and M7, which halves their resistance, since the stages' wires
# and the slew they leave at each repeater set the path to the far pins
if {$gates_at_pins} {
  create_ndr -name reset_route_wide -width {M6:M7 *2} -spacing {M6:M7 *2}
  foreach name $reset_nets {
    assign_ndr -ndr reset_route_wide -net $name
  }
}
puts [format "reset eco: %d repeaters over %.1f um for %d loads, %d at the synchronizer, %d cells of the old tree removed" \
  [llength $repeaters] $total [llength $route_loads] [llength $sync_loads] [llength $reset_removed]]

# routes of the changed nets
# the port gates that moved keep their places only once legalized, and the
# nets that lost a gate to a chain of buffers are routed again as well
proc route_changed {frozen_places reports name} {
  legalize_changed [dict remove $frozen_places {*}$::moved_gates]
  report_changes $frozen_places
  set nets [touched_nets $frozen_places]
  foreach net $::rewired_nets {
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  set ::rewired_nets {}
  puts "reset eco route: [llength $nets] nets"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -verbose
  detailed_route -output_drc $reports/$name.drc.rpt -bottom_routing_layer $::route_bottom_layer -top_routing_layer M7
  # a call that leaves markers is followed by one more, which goes on from its wires
  if {[route_markers $reports/$name.drc.rpt]} {
    detailed_route -output_drc $reports/$name.drc.rpt -bottom_routing_layer $::route_bottom_layer -top_routing_layer M7
  }
  puts "router markers: [route_markers $reports/$name.drc.rpt]"
}

set stage_pin [get_pins u_core_reset_sync.stage1*/D]
foreach iterm $sync_loads {
  if {[string match *stage1* [[$iterm getInst] getName]]} {
    set stage_iterm $iterm
  }
}
proc stage_hold_slack {pin corners} {
  set worst inf
  foreach corner $corners {
    foreach end [find_timing_paths -to $pin -path_delay min -corner $corner] {
      set worst [expr {min($worst, 1e12 * [$end slack])}]
    }
  }
  return $worst
}
# fed from the port's net, the branch takes its delay buffers on estimates
# before the first route, since the router could not reach the synchronizer's
# pins again once they were wired
set hold_buffers 0
if {$inverter ne ""} {
  set placed_places $frozen_places
  estimate_parasitics -placement
  while {[stage_hold_slack $stage_pin $timing_corners] < $hold_margin + 10 && $hold_buffers < 8} {
    incr hold_buffers
    set name reset_route_hold_$hold_buffers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $reset_delay] $name]
    set output [odb::dbNet_create $block ${name}_net]
    set input [$stage_iterm getNet]
    $stage_iterm disconnect
    $stage_iterm connect $output
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_near $inst $sync_x [expr {$sync_y - (20 + 2 * $hold_buffers) * $row_height}]
    legalize_changed [dict remove $placed_places {*}$moved_gates]
    estimate_parasitics -placement
    puts [format "reset eco: %d delay buffers, stage hold slack %.1f ps on estimates" $hold_buffers \
      [stage_hold_slack $stage_pin $timing_corners]]
  }
}

global_route -start_incremental
route_changed $frozen_places $reports reset_eco

# hold of the synchronizer's first stage
# its input takes delay buffers by the stage, one at a time, until its hold
# slack is at least the flow's margin in every corner; repair instead
# padded and resized some sixty cells for this one endpoint
extract_parasitics -ext_model_file $rcx_rules
puts "reset eco: new route"
report_reset_paths
set routed_places [cell_places]
global_route -start_incremental
while {[stage_hold_slack $stage_pin $timing_corners] < $hold_margin && $hold_buffers < 8} {
  incr hold_buffers
  set name reset_route_hold_$hold_buffers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $reset_delay] $name]
  set output [odb::dbNet_create $block ${name}_net]
  set input [$stage_iterm getNet]
  $stage_iterm disconnect
  $stage_iterm connect $output
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_near $inst $sync_x [expr {$sync_y - (20 + 2 * $hold_buffers) * $row_height}]
  legalize_changed $routed_places
  estimate_parasitics -placement
  puts [format "reset eco: %d delay buffers, stage hold slack %.1f ps on estimates" $hold_buffers \
    [stage_hold_slack $stage_pin $timing_corners]]
}
route_changed $routed_places $reports reset_eco_hold
extract_parasitics -ext_model_file $rcx_rules
puts "reset eco: routed with $hold_buffers delay buffers"
report_reset_paths
report_corner_slacks $timing_corners

global_connect
check_placement
save_stage $build_dir/5_2_reset
