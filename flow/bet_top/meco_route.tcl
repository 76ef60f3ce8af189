source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/metal/spare.tcl
source flow/metal/patch.tcl
set_thread_count $thread_count

# updated kit, and the partition's views from its metal-only layout
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set partition_views build/${partition}_meco/views
set meco_dir build/${design}_meco
set reports $meco_dir/reports
file mkdir $reports

define_corners slow
foreach lib [concat $slow_libs $partition_views/$partition.slow.lib] {
  read_liberty -corner slow $lib
}
read_db $meco_dir/5_1_patch.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# held wires
# the router moves neighbours of the nets it routes, so in this session
# every other net is special metal; only the changed nets' wiring is kept,
# and the final step lays it onto the patched database
set changed [present_nets [read_lines $meco_dir/patch_nets.txt]]
foreach name $changed {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "held as special nets: [hold_as_special $changed]"

set cells_before [inst_signature]

# changed nets from M2 up
# the held nets leave little room round busy spare groups, so the global
# route may end with overflow there, which the detailed route resolves or
# reports as markers. The global route comes before the base's vias are
# laid into the changed nets, since it passes over a net that has wiring,
# and at the top the detailed route of some 230 nets without a global
# route ran them into one another (1,835 markers).
global_route -allow_congestion -verbose

# every touched pin keeps the base's V1 via, which goes into the wiring of
# the pin's new net before the detailed route, so M1 and V1 stay as they were
set vias [read_pin_vias $meco_dir/pin_vias.txt]
puts "base V1 vias laid into [draw_pin_vias $vias] changed nets"
set blockages [block_pin_access $vias]
puts "V1 blockages round the touched pins: [llength $blockages]"

# a base net that the patch left with its driver alone keeps the driver's
# via with an M2 patch of the minimum area, drawn before the route as the
# spare base draws each spare output's, so that the router routes round it
set lone 0
foreach item $vias {
  lassign $item instance pin x y
  set inst [find_inst $instance]
  set net [[$inst findITerm $pin] getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    draw_output_via $net $x $y [outward_patch $inst $x]
    incr lone
  }
}
puts "drivers left alone on their base nets: $lone, each via drawn with an M2 patch"
set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
set drc_report $reports/5_route_drc.rpt
detailed_route {*}$route_options -output_drc $drc_report
set pass 1
while {[route_markers $drc_report] && $pass < 3} {
  detailed_route {*}$route_options -output_drc $drc_report
  incr pass
}
set markers [route_markers $drc_report]
puts "router markers: $markers after $pass passes"
if {$markers} {
  set avoid [spares_at_markers $drc_report $meco_dir/patch_map.txt]
  if {[llength $avoid]} {
    write_lines $meco_dir/avoid_spares.txt [concat [read_avoided $meco_dir/avoid_spares.txt] $avoid]
    puts "route: mapping again without [join $avoid]"
  }
  error "$markers router markers are left"
}

# patch wires beside the clock trunk
# held as special nets, the trunk's wires on M6 and M7 keep only the layer's
# own spacing, and patch wires on the next track along the spine slowed every
# trunk stage by some 3 ps (flat insertion 600.1 ps at the slow corner
# against 583.7 ps on the spare base and the 595 ps limit; 586.6 ps with the
# patch kept to M2 to M5, which then missed setup by 152 ps). Each changed
# net with a piece on the track next to a clock wire there is routed again
# with that piece of track blocked, twice at most.
proc clock_boxes {layers} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
          dict lappend found [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

proc beside_clock {names clocks} {
  set tech [ord::get_db_tech]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set found {}
  foreach name $names {
    set wire [[find_net $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set lname [$layer getName]
      if {![dict exists $clocks $lname]} {
        continue
      }
      set pitch [$layer getPitch]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      foreach box [dict get $clocks $lname] {
        lassign $box cx0 cy0 cx1 cy1
        if {$horizontal} {
          set gap [expr {max($cy0 - $y1, $y0 - $cy1)}]
          set from [expr {max($x0, $cx0)}]
          set to [expr {min($x1, $cx1)}]
          set piece [list $from $y0 $to $y1]
        } else {
          set gap [expr {max($cx0 - $x1, $x0 - $cx1)}]
          set from [expr {max($y0, $cy0)}]
          set to [expr {min($y1, $cy1)}]
          set piece [list $x0 $from $x1 $to]
        }
        if {$gap > 0 && $gap < $pitch && $to > $from} {
          lappend found [list $name $lname $piece]
        }
      }
    }
  }
  return $found
}

# markers between wires, leaving out those that a blocked piece of track
# raises against held wires at its ends, which go with the blocks
proc wire_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count 0
  foreach {-> sources} [regexp -all -inline {violation type: [^\n]*\n\s*srcs: ([^\n]*)} $text] {
    if {[string first "obstruction" $sources] < 0} {
      incr count
    }
  }
  return $count
}

set clock_wires [clock_boxes {M6 M7}]
set track_blocks {}
for {set round 0} {$round < 2} {incr round} {
  set beside [beside_clock $changed $clock_wires]
  set nets [lsort -unique [lmap item $beside {lindex $item 0}]]
  puts "changed nets with wire on the track next to a clock wire on M6 or M7: [llength $nets] ([llength $beside] pieces)"
  if {![llength $nets]} {
    break
  }
  foreach item $beside {
    lassign $item name lname piece
    lappend track_blocks [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $lname] {*}$piece]
  }
  global_route -start_incremental
  foreach name $nets {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set again {}
  foreach item $vias {
    set net [[[find_inst [lindex $item 0]] findITerm [lindex $item 1]] getNet]
    if {[$net getName] in $nets} {
      lappend again $item
    }
  }
  puts "base V1 vias laid again into [draw_pin_vias $again] nets"
  detailed_route {*}$route_options -output_drc $drc_report
  set pass 1
  while {[wire_markers $drc_report] && $pass < 3} {
    detailed_route {*}$route_options -output_drc $drc_report
    incr pass
  }
  set markers [wire_markers $drc_report]
  puts "router markers: $markers between wires ([route_markers $drc_report] with those at the blocked\
    pieces of track) after the nets beside clock wires were routed again, $pass passes"
  if {$markers} {
    error "$markers router markers are left after the nets beside clock wires were routed again"
  }
}
foreach blockage $track_blocks {
  odb::dbObstruction_destroy $blockage
}
if {[llength $track_blocks]} {
  detailed_route -check_only -output_drc $reports/5_route_unblocked.rpt
  if {[route_markers $reports/5_route_unblocked.rpt]} {
    error "[route_markers $reports/5_route_unblocked.rpt] router markers with the blocked pieces of track open again"
  }
}

# base nets that the patch left with their driver alone: the router routes
# no net of one pin and drops its wiring, the driver's base via with it, so
# that via is drawn again after the route with an M2 patch of the minimum
# area on the side of the pin clear of the routed metal, as the spare base
# draws each spare output's; the final step's router check reads it
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
lassign [compare_pin_vias $vias $changed] gone new
set alone {}
foreach item $vias {
  lassign $item instance pin x y
  set net [[[find_inst $instance] findITerm $pin] getNet]
  if {"$x $y" in $gone && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    lappend alone [list $instance $pin $x $y $net]
  }
}
if {[llength $alone]} {
  set drawn {}
  set obstacles [metal_near [lmap item $alone {[[find_inst [lindex $item 0]] findITerm [lindex $item 1]] getBBox}]]
  foreach item $alone {
    lassign $item instance pin x y net
    set outward [outward_patch [find_inst $instance] $x]
    lassign $outward x0 y0 x1 y1
    set best {}
    foreach patch [list $outward [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]] {
      set clearance [via_clearance $obstacles $x $y $patch]
      if {![llength $best] || $clearance > [lindex $best 0]} {
        set best [list $clearance $patch]
      }
    }
    lassign $best clearance patch
    if {$clearance <= 0} {
      error "$instance/$pin, alone on [$net getName]: no side of its base via is clear of the routed metal"
    }
    draw_output_via $net $x $y $patch
    dict set drawn [$net getName] [list $x $y $patch]
    lappend obstacles [list M2 [expr {$x + min(-14, [lindex $patch 0])}] [expr {$y - 9}] [expr {$x + max(14, [lindex $patch 2])}] [expr {$y + 9}]]
    puts "  $instance/$pin, alone on [$net getName]: base via drawn again with an M2 patch, [format %.0f $clearance] nm clear"
  }
  # the clearance estimate leaves out some end-of-line rules, so the router
  # checks the drawn patches, and a patch at a marker goes to the other side
  for {set round 0} {$round < 2} {incr round} {
    detailed_route -check_only -output_drc $reports/5_route_alone.rpt
    set channel [open $reports/5_route_alone.rpt]
    set text [read $channel]
    close $channel
    set flipped 0
    dict for {name item} $drawn {
      if {[string first "net:$name " "$text "] < 0 && [string first "net:$name\n" $text] < 0} {
        continue
      }
      lassign $item x y patch
      lassign $patch x0 y0 x1 y1
      set patch [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]
      draw_output_via [find_net $name] $x $y $patch
      dict set drawn $name [list $x $y $patch]
      puts "  the patch of $name's base via at a router marker: drawn on the other side"
      incr flipped
    }
    if {!$flipped} {
      break
    }
  }
  detailed_route -check_only -output_drc $reports/5_route_alone.rpt
  if {[route_markers $reports/5_route_alone.rpt]} {
    error "[route_markers $reports/5_route_alone.rpt] router markers with the lone drivers' vias drawn again"
  }
  lassign [compare_pin_vias $vias $changed] gone new
}

# a pin that the base entered with two V1 cuts (spare group 17's tie-low
# output) keeps both: the router lands the pin's net on one of the pair and
# drops the other, which is drawn again at the end of an M2 wire that runs
# along its track from the nearest M2 of the net there; the router then
# checks it (a via with a patch of its own reads as a dead end on M1)
proc extend_to_via {net x y} {
  set tech [ord::get_db_tech]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set best {}
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    if {[$shape yMin] > $y || [$shape yMax] < $y || [$shape yMax] - [$shape yMin] > [$shape xMax] - [$shape xMin]} {
      continue
    }
    set half [expr {([$shape yMax] - [$shape yMin]) / 2}]
    set end [expr {$x < [$shape xMin] ? [$shape xMin] + $half : [$shape xMax] - $half}]
    if {![llength $best] || abs($end - $x) < abs([lindex $best 0] - $x)} {
      set best [list $end]
    }
  }
  if {![llength $best]} {
    error "[$net getName]: no M2 of its own on the track of its base via at $x $y"
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint [lindex $best 0] $y
  $encoder addPoint $x $y
  $encoder addTechVia [$tech findVia VIA12]
  $encoder end
  expr {abs([lindex $best 0] - $x)}
}
set twins {}
foreach item $vias {
  lassign $item instance pin x y
  if {"$x $y" ni $gone} {
    continue
  }
  foreach other $vias {
    lassign $other other_instance other_pin other_x other_y
    if {$other_instance eq $instance && $other_pin eq $pin && "$other_x $other_y" ni [list "$x $y" {*}$gone]} {
      lappend twins [list $instance $pin $x $y]
      break
    }
  }
}
if {[llength $twins]} {
  foreach item $twins {
    lassign $item instance pin x y
    set net [[[find_inst $instance] findITerm $pin] getNet]
    set length [extend_to_via $net $x $y]
    puts "  $instance/$pin, on [$net getName]: its second base via drawn again at the end of $length nm of M2 along its track"
  }
  detailed_route -check_only -output_drc $reports/5_route_twins.rpt
  if {[route_markers $reports/5_route_twins.rpt]} {
    error "[route_markers $reports/5_route_twins.rpt] router markers with the pins' second base vias drawn again"
  }
  lassign [compare_pin_vias $vias $changed] gone new
}
if {[llength $gone] || [llength $new]} {
  error "the route moved V1: gone at [lrange $gone 0 4], new at [lrange $new 0 4]"
}
if {[inst_signature] ne $cells_before} {
  error "routing added, moved or swapped cells"
}
report_wire_lengths $changed $meco_dir/patch_wires.txt

write_def $meco_dir/5_route_held.def
splice_nets $meco_dir/5_1_patch.def $meco_dir/5_route_held.def $changed $meco_dir/5_route.def
