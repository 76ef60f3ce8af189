# kind, master and count of each spare cell in a group
proc read_spare_mix {path} {
  set channel [open $path]
  set mix {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line kind master count
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      error "$path: no master $master"
    }
    lappend mix [list $kind $master $count]
  }
  close $channel
  if {![llength $mix]} {
    error "$path lists no spare cells"
  }
  return $mix
}

# the bounding box of the rows that overlap a box, all of them if none is given
proc row_extent {{box {}}} {
  set extent {}
  foreach row [[ord::get_db_block] getRows] {
    set area [$row getBBox]
    set edges [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    if {[llength $box]} {
      lassign $box x0 y0 x1 y1
      if {[$area xMax] <= $x0 || [$area xMin] >= $x1 || [$area yMax] <= $y0 || [$area yMin] >= $y1} {
        continue
      }
      set edges [list [expr {max([$area xMin], $x0)}] [expr {max([$area yMin], $y0)}] \
        [expr {min([$area xMax], $x1)}] [expr {min([$area yMax], $y1)}]]
    }
    if {![llength $extent]} {
      set extent $edges
    } else {
      lassign $extent a b c d
      lassign $edges e f g h
      set extent [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
    }
  }
  return $extent
}

# tiles of about pitch by pitch that cover a box, so the groups at their
# centres stand about a pitch apart and the box's edges half a pitch away
proc spare_tiles {box pitch} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / double($pitch)))}]
  set rows [expr {max(1, round(($y1 - $y0) / double($pitch)))}]
  set tiles {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend tiles [list [expr {$x0 + ($x1 - $x0) * $column / $columns}] [expr {$y0 + ($y1 - $y0) * $row / $rows}] \
        [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns}] [expr {$y0 + ($y1 - $y0) * ($row + 1) / $rows}]]
    }
  }
  return $tiles
}

proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm SI] ne "NULL"}
}

proc tile_of {tiles x y} {
  set index 0
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $index
    }
    incr index
  }
  return -1
}

# the fewest tiles that hold the given share of the registers of each unit,
# named by the prefix of its instances
proc unit_tiles {tiles units share} {
  set found {}
  foreach unit $units {
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $unit.* [$inst getName]] || ![is_register $inst]} {
        continue
      }
      set tile [tile_of $tiles {*}[inst_centre $inst]]
      if {$tile >= 0} {
        dict incr counts $tile
        incr total
      }
    }
    if {!$total} {
      error "no register of $unit stands in the spare tiles"
    }
    set held 0
    set chosen 0
    foreach {tile count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
      if {$held >= $share * $total} {
        break
      }
      dict set found $tile 1
      incr held $count
      incr chosen
    }
    puts [format "spare: %s has %d registers in %d tiles, %.0f%% of them in the %d densest" $unit $total \
      [dict size $counts] [expr {100.0 * $held / $total}] $chosen]
  }
  lsort -integer [dict keys $found]
}

# one group at the centre of each tile, and two in a dense tile, a quarter of
# the tile off its centre along the diagonal, which over a block of dense
# tiles is a centred square grid of twice the density
proc spare_points {tiles dense} {
  set points {}
  set index 0
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$index in $dense} {
      set dx [expr {($x1 - $x0) / 4}]
      set dy [expr {($y1 - $y0) / 4}]
      lappend points [list [expr {$x - $dx}] [expr {$y - $dy}] 1] [list [expr {$x + $dx}] [expr {$y + $dy}] 1]
    } else {
      lappend points [list $x $y 0]
    }
    incr index
  }
  return $points
}

# free sites of every row, as site intervals, with placed cells, macros and
# the given boxes taken out
proc free_sites {keep_out} {
  set block [ord::get_db_block]
  set by_height {}
  foreach row [$block getRows] {
    dict lappend by_height [[$row getBBox] yMin] $row
  }
  set heights [lsort -integer [dict keys $by_height]]

  set taken {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box [concat $boxes $keep_out] {
    lassign $box x0 y0 x1 y1
    set first [lsearch -integer -sorted -bisect $heights $y0]
    foreach height [lrange $heights [expr {max(0, $first)}] end] {
      if {$height >= $y1} {
        break
      }
      foreach row [dict get $by_height $height] {
        set area [$row getBBox]
        if {[$area yMax] <= $y0 || [$area xMax] <= $x0 || [$area xMin] >= $x1} {
          continue
        }
        set width [[$row getSite] getWidth]
        set origin [$area xMin]
        set low [expr {max(0, ($x0 - $origin) / $width)}]
        set high [expr {min([$row getSiteCount], ($x1 - $origin + $width - 1) / $width)}]
        dict lappend taken [$row getName] [list $low $high]
      }
    }
  }

  set free {}
  foreach row [$block getRows] {
    set name [$row getName]
    set start 0
    set intervals {}
    set used {}
    if {[dict exists $taken $name]} {
      set used [lsort -integer -index 0 [dict get $taken $name]]
    }
    foreach interval $used {
      lassign $interval low high
      if {$low > $start} {
        lappend intervals [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < [$row getSiteCount]} {
      lappend intervals [list $start [$row getSiteCount]]
    }
    dict set free $name [list $row $intervals]
  }
  return [list $heights $by_height $free]
}

# the free sites nearest to a point that fit the master, which are then taken
proc take_free_sites {sites_name master x y} {
  upvar $sites_name sites
  lassign $sites heights by_height free
  set row_box [[lindex [dict get $by_height [lindex $heights 0]] 0] getBBox]
  set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
  set best {}
  set order [lsort -real -index 1 [lmap height $heights {list $height [expr {abs($height + $row_height / 2 - $y)}]}]]
  foreach item $order {
    lassign $item height distance
    if {[llength $best] && $distance >= [lindex $best 0]} {
      break
    }
    foreach row [dict get $by_height $height] {
      set width [[$row getSite] getWidth]
      set needed [expr {([$master getWidth] + $width - 1) / $width}]
      set origin [[$row getBBox] xMin]
      set index 0
      foreach interval [lindex [dict get $free [$row getName]] 1] {
        lassign $interval low high
        if {$high - $low >= $needed} {
          set site [expr {round(($x - $origin) / double($width) - $needed / 2.0)}]
          set site [expr {min(max($site, $low), $high - $needed)}]
          set centre [expr {$origin + ($site + $needed / 2.0) * $width}]
          set gap [expr {hypot($centre - $x, $distance)}]
          if {![llength $best] || $gap < [lindex $best 0]} {
            set best [list $gap $row $index $site $needed]
          }
        }
        incr index
      }
    }
  }
  if {![llength $best]} {
    error "no free sites for [$master getName]"
  }

  lassign $best gap row index site needed
  lassign [dict get $free [$row getName]] -> intervals
  lassign [lindex $intervals $index] low high
  set pieces {}
  if {$site > $low} {
    lappend pieces [list $low $site]
  }
  if {$site + $needed < $high} {
    lappend pieces [list [expr {$site + $needed}] $high]
  }
  dict set free [$row getName] [list $row [lreplace $intervals $index $index {*}$pieces]]
  set sites [list $heights $by_height $free]
  set orient [expr {[$row getOrient] eq "MX" ? "MX" : "R0"}]
  list [expr {[[$row getBBox] xMin] + $site * [[$row getSite] getWidth]}] [[$row getBBox] yMin] $orient
}

proc place_new_inst {master name place} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "can't create $name"
  }
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the clock port that a clock net comes from, through buffers, inverters and
# clock gates, and whether a gate stands on the way
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source [list "" 0]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set feed [[$inst findITerm CLK] getNet]
      set source [list [lindex [clock_source $feed] 0] 1]
    } elseif {[regexp {^(BUF|INV)} $master] && [$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
      set source [clock_source [[$inst findITerm A] getNet]]
    }
  }
  set clock_sources($net) $source
  return $source
}

# registers stitched into a chain whose clock comes from the given port by
# a leaf net that a clock buffer drives and no clock gate feeds, and whose
# next register in the chain hangs on the same leaf, each with its place and
# leaf net
proc ungated_chain_flops {port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [clock_source $net] source gated
    set driver [driver_iterm $net]
    if {$source ne $port || $gated || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set next [chain_next $inst]
    if {$next ne "NULL" && [[$next findITerm CLK] getNet] eq $net} {
      lappend flops [list {*}[inst_centre $inst] $net $inst]
    }
  }
  if {![llength $flops]} {
    error "no chain flop of $port is followed on its own ungated leaf"
  }
  return $flops
}

# the register that follows a chain flop, or NULL at the chain's end
proc chain_next {inst} {
  set net [[$inst findITerm QN] getNet]
  while 1 {
    set next [chain_successor $net]
    if {[llength $next] != 1} {
      return NULL
    }
    set next [lindex $next 0]
    if {[[$next getMTerm] getName] eq "SI"} {
      return [$next getInst]
    }
    set net [[[$next getInst] findITerm Y] getNet]
  }
}

# the item nearest to a point, or nothing beyond reach
proc nearest {items x y {reach inf}} {
  set best {}
  foreach item $items {
    set gap [expr {hypot([lindex $item 0] - $x, [lindex $item 1] - $y)}]
    if {$gap <= $reach && (![llength $best] || $gap < [lindex $best 0])} {
      set best [list $gap $item]
    }
  }
  lindex $best 1
}

# the load on a chain flop's output that carries the chain on, directly or
# through repeaters, to the next flop's scan input or to a scan output port
proc chain_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} {
      continue
    }
    set carried [expr {[llength [chain_successor $next]] > 0}]
    foreach bterm [$next getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set carried 1
      }
    }
    if {$carried} {
      lappend found $iterm
    }
  }
  return $found
}

# the spare flop goes between a chain flop and the register that follows it:
# it takes the net that fed that register's scan input, whether the chain
# flop's own output, a hold buffer or a repeater that also serves logic, and
# feeds the register's scan input itself
proc stitch_after {spare chain_flop} {
  set next [chain_next $chain_flop]
  if {$next eq "NULL"} {
    error "[$chain_flop getName] ends its chain"
  }
  set scan_input [$next findITerm SI]
  set feed [$scan_input getNet]
  set spare_out [odb::dbNet_create [ord::get_db_block] "[$spare getName]_qn"]
  [$spare findITerm SI] connect $feed
  [$spare findITerm QN] connect $spare_out
  $scan_input disconnect
  $scan_input connect $spare_out
  [$spare findITerm SE] connect [[$chain_flop findITerm SE] getNet]
}

# places and wires every group: one tie-low cell drives all the inputs of
# its spare gates and the data inputs of its spare flops, and each gate's
# output drives a net of its own with no load, which carries the output's
# V1 via once routed. A spare flop takes the leaf of the nearest chain flop whose chain
# stays on that ungated leaf, and follows that flop, so neither of its scan
# paths crosses to another leaf. A group with no such flop within reach of
# its point takes no spare flop, since its clock and chain wires would run
# the whole way.
proc place_spare_groups {points mix keep_out port reach} {
  set block [ord::get_db_block]
  set sites [free_sites $keep_out]
  set chain [ungated_chain_flops $port]
  set ::spare_flops_left_out 0
  set groups {}
  set group 0
  foreach point $points {
    lassign $point x y dense
    set members {}
    set tie_net [odb::dbNet_create $block spare_${group}_tie_low]
    set cells {}
    foreach item $mix {
      lassign $item kind master_name count
      for {set n 0} {$n < $count} {incr n} {
        lappend cells [list $kind $master_name]
      }
    }

    # the widest first, so that the flops stand nearest the point
    set numbers {}
    set order [lsort -decreasing -command {apply {{a b} {
      expr {[[[ord::get_db] findMaster [lindex $a 1]] getWidth] - [[[ord::get_db] findMaster [lindex $b 1]] getWidth]}
    }}} $cells]
    foreach item $order {
      lassign $item kind master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$kind eq "flop" && ![llength [nearest $chain $x $y $reach]]} {
        incr ::spare_flops_left_out
        continue
      }
      if {$kind eq "tie"} {
        set name spare_${group}_tielo
      } else {
        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        set name spare_${group}_${kind}_$number
      }
      set inst [place_new_inst $master $name [take_free_sites sites $master $x $y]]
      lappend members $inst

      if {$kind eq "tie"} {
        [$inst findITerm L] connect $tie_net
      } elseif {$kind eq "flop"} {
        [$inst findITerm D] connect $tie_net
        lassign [nearest $chain {*}[inst_centre $inst]] -> -> leaf chain_flop
        [$inst findITerm CLK] connect $leaf
        stitch_after $inst $chain_flop
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect [odb::dbNet_create $block ${name}_out]
          }
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    lappend groups [list $group [expr {round($x)}] [expr {round($y)}] $dense $members]
    incr group
  }
  return $groups
}

proc write_spare_groups {groups path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $path w]
  puts $channel "# group x_um y_um dense cells"
  foreach item $groups {
    lassign $item group x y dense members
    puts $channel [format "%d %.3f %.3f %d %s" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $dense \
      [join [lmap inst $members {$inst getName}] " "]]
  }
  close $channel
}

proc report_spare_groups {groups} {
  set kinds {}
  set dense 0
  foreach item $groups {
    lassign $item group x y is_dense members
    incr dense $is_dense
    foreach inst $members {
      regexp {^spare_\d+_([a-z0-9]+)} [$inst getName] -> kind
      dict incr kinds $kind
    }
  }
  puts "spare: [llength $groups] groups, $dense of them in dense tiles, $::spare_flops_left_out flops left out for want of a chain flop within reach"
  puts "spare: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
}

# leaf nets with a spare flop on them
proc spare_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# a net whose wire runs along the layer, not only through it by a via
proc has_wire_on {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT && $previous == $odb::dbWireDecoder_POINT &&
        [[$decoder getLayer] getName] eq $layer} {
      return 1
    }
    if {$op == $odb::dbWireDecoder_RECT && [[$decoder getLayer] getName] eq $layer} {
      return 1
    }
    set previous $op
  }
  return 0
}

# a V1 point for every pin of every spare gate, where a vertical M1 bar of
# the pin meets an M2 track with the via's M1 enclosure (11 nm) inside it.
# The tie net joins all inputs of a group, so the router would put
# neighbouring pins on one track; pins that a change gives different nets
# then can't be reached, so each pin takes the track that keeps it furthest
# from any other pin of its cell on the same track.
proc spare_pin_points {} {
  set block [ord::get_db_block]
  set tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]]
  set points {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set choices [pin_choices $iterm $tracks]
      if {![llength $choices]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] meets no M2 track"
      }
      lappend pins [list [lindex $choices 0 0] $iterm $choices]
    }
    set taken {}
    foreach item [lsort -integer -index 0 $pins] {
      lassign $item -> iterm choices
      set best {}
      foreach choice $choices {
        lassign $choice x y
        set gap inf
        foreach other $taken {
          if {[lindex $other 1] == $y} {
            set gap [expr {min($gap, abs([lindex $other 0] - $x))}]
          }
        }
        if {![llength $best] || $gap > [lindex $best 0]} {
          set best [list $gap $x $y]
        }
      }
      lassign $best gap x y
      lappend taken [list $x $y]
      lappend points [list [$inst getName] [[$iterm getMTerm] getName] $x $y [$iterm isOutputSignal]]
    }
  }
  return $points
}

# points where a vertical M1 bar of a pin meets an M2 track
proc pin_choices {iterm tracks} {
  set choices {}
  foreach box [pin_boxes $iterm] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
      continue
    }
    set x [expr {($x0 + $x1) / 2}]
    foreach y $tracks {
      if {$y - 11 >= $y0 && $y + 11 <= $y1} {
        lappend choices [list $x $y]
      }
    }
  }
  return $choices
}

# a V1 via at the chosen point of every spare output, on the output's own
# net, with the M2 patch that meets the minimum area (the router's own, 5 to
# 23 nm off the via's centre), drawn away from the cell's inputs; a later
# change then reaches the output from M2 without a new via
proc draw_output_vias {points} {
  set block [ord::get_db_block]
  set drawn {}
  foreach item $points {
    lassign $item instance pin x y output
    if {!$output} {
      continue
    }
    set inst [$block findInst $instance]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne "${instance}_out" || [llength [$net getITerms]] != 1} {
      error "$instance/$pin is not on a net of its own"
    }
    draw_output_via $net $x $y [outward_patch $inst $x]
    dict set drawn [$net getName] [list $x $y]
  }
  return $drawn
}

proc outward_patch {inst x} {
  set box [$inst getBBox]
  expr {2 * $x > [$box xMin] + [$box xMax] ? {5 -9 23 9} : {-23 -9 -5 9}}
}

proc draw_output_via {net x y patch} {
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia [$tech findVia VIA12]
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint $x $y
  $encoder addRect {*}$patch
  $encoder end
}


# every spare pin's via where it was chosen, and no other via on the pin
proc check_spare_vias {points} {
  set block [ord::get_db_block]
  set found {}
  foreach item $points {
    lassign $item instance pin
    set net [[[$block findInst $instance] findITerm $pin] getNet]
    if {![dict exists $found [$net getName]]} {
      dict set found [$net getName] [lmap point [via12_points $net] {join $point}]
    }
  }
  set missing 0
  foreach item $points {
    lassign $item instance pin x y
    set net [[[$block findInst $instance] findITerm $pin] getNet]
    if {"$x $y" ni [dict get $found [$net getName]]} {
      incr missing
      puts "  $instance/$pin not entered at ($x $y)"
    }
  }
  if {$missing} {
    error "$missing of [llength $points] spare pins are not entered at their chosen point"
  }
  puts "spare pins: [llength $points] vias, all at their chosen points"
}

# M1 shapes of a pin, placed
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x0 y0
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} {
        continue
      }
      set xs [list [$box xMin] [$box xMax]]
      set ys [list [$box yMin] [$box yMax]]
      if {$orient in {MY R180}} {
        set xs [lmap x $xs {expr {$width - $x}}]
      }
      if {$orient in {MX R180}} {
        set ys [lmap y $ys {expr {$height - $y}}]
      }
      if {$orient ni {R0 MX MY R180}} {
        error "[$inst getName] stands in $orient"
      }
      lappend boxes [list [expr {$x0 + [tcl::mathfunc::min {*}$xs]}] [expr {$y0 + [tcl::mathfunc::min {*}$ys]}] \
        [expr {$x0 + [tcl::mathfunc::max {*}$xs]}] [expr {$y0 + [tcl::mathfunc::max {*}$ys]}]]
    }
  }
  return $boxes
}

# V1 vias of a net's wire, as points
proc via12_points {net} {
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] && [$shape getTechVia] ne "NULL" && [[$shape getTechVia] getName] eq "VIA12"} {
      lappend points [$shape getViaXY]
    }
  }
  return $points
}

# V1 blockages over every touched pin but for a hole at the base's via,
# which is the only way left into the pin: the router drops a stub that is
# not yet joined to the rest of its net and enters the pin where it likes.
# The hole leaves the V1 spacing (18 nm) round the cut.
proc block_other_access {vias} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set half [expr {9 + 18}]
  set blockages {}
  foreach item $vias {
    lassign $item instance pin x y
    set hole [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    foreach box [pin_boxes [[[ord::get_db_block] findInst $instance] findITerm $pin]] {
      foreach piece [box_minus $box $hole] {
        lappend blockages [odb::dbObstruction_create $block $layer {*}$piece]
      }
    }
  }
  return $blockages
}

# a box less a hole, as up to four boxes
proc box_minus {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$hy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  if {$hy1 < $y1} {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  set low [expr {max($y0, $hy0)}]
  set high [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} {
    lappend pieces [list $x0 $low $hx0 $high]
  }
  if {$hx1 < $x1} {
    lappend pieces [list $hx1 $low $x1 $high]
  }
  return $pieces
}

# spare outputs whose via is no longer at its chosen point
proc lost_output_vias {points} {
  set block [ord::get_db_block]
  set lost {}
  foreach item $points {
    lassign $item instance pin x y output
    if {!$output} {
      continue
    }
    set net [[[$block findInst $instance] findITerm $pin] getNet]
    if {"$x $y" ni [lmap point [via12_points $net] {join $point}]} {
      lappend lost $item
    }
  }
  return $lost
}

# The router drops a drawn output via that a neighbour's route runs into,
# since the output's net has nothing else to join. Each lost via is drawn
# again after the route, at the point of its pin clear of the routed M2 and
# V1 by the spacing rules (cut 18 nm, M2 18 nm and 36 nm end to end) and
# not tried before, and the points are returned with the new ones in place.
# An output with no such point is left without a via, taken out of the
# points and added to the list named by left_name: a later change must not
# use that spare, since its via would add M1.
proc redraw_output_vias {points lost tried_name left_name} {
  upvar $tried_name tried
  upvar $left_name left
  set block [ord::get_db_block]
  set tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]]
  foreach item $lost {
    set net [[[$block findInst [lindex $item 0]] findITerm [lindex $item 1]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set obstacles [metal_near [lmap item $lost {[[$block findInst [lindex $item 0]] findITerm [lindex $item 1]] getBBox}]]
  set moved {}
  foreach item $lost {
    lassign $item instance pin lost_x lost_y
    dict lappend tried "$instance $pin" "$lost_x $lost_y"
    set inst [$block findInst $instance]
    set iterm [$inst findITerm $pin]
    set best {}
    foreach choice [pin_choices $iterm $tracks] {
      lassign $choice x y
      if {"$x $y" in [dict get $tried "$instance $pin"]} {
        continue
      }
      set outward [outward_patch $inst $x]
      lassign $outward x0 y0 x1 y1
      foreach patch [list $outward [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]] {
        set clearance [via_clearance $obstacles $x $y $patch]
        if {$clearance > 0 && (![llength $best] || $clearance > [lindex $best 0])} {
          set best [list $clearance $x $y $patch]
        }
      }
    }
    if {![llength $best]} {
      puts "  $instance/$pin has no untried point clear of the routed metal: left without a via"
      lappend left "$instance $pin"
      continue
    }
    lassign $best clearance x y patch
    draw_output_via [$iterm getNet] $x $y $patch
    lappend obstacles [list V1 [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]] \
      [list M2 [expr {$x + min(-14, [lindex $patch 0])}] [expr {$y - 9}] [expr {$x + max(14, [lindex $patch 2])}] [expr {$y + 9}]]
    dict set moved "$instance $pin" [list $x $y]
    puts "  $instance/$pin drawn again at ($x $y), [format %.0f $clearance] nm clear"
  }
  lmap item $points {
    lassign $item instance pin
    if {"$instance $pin" in $left} {
      continue
    } elseif {[dict exists $moved "$instance $pin"]} {
      lreplace $item 2 3 {*}[dict get $moved "$instance $pin"]
    } else {
      set item
    }
  }
}

# M2 and V1 shapes of every net, the rails and the V1 blockages within
# 200 nm of the given boxes, as {layer x0 y0 x1 y1}
proc metal_near {boxes} {
  set block [ord::get_db_block]
  set bin 1000
  set wanted {}
  foreach box $boxes {
    for {set i [expr {([$box xMin] - 200) / $bin}]} {$i <= ([$box xMax] + 200) / $bin} {incr i} {
      for {set j [expr {([$box yMin] - 200) / $bin}]} {$j <= ([$box yMax] + 200) / $bin} {incr j} {
        dict set wanted "$i $j" 1
      }
    }
  }
  set found {}
  set keep {apply {{wanted bin layer x0 y0 x1 y1} {
    if {$layer ni {M2 V1}} {
      return 0
    }
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {[dict exists $wanted "$i $j"]} {
          return 1
        }
      }
    }
    return 0
  }}}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] vx vy
          set via [$shape getTechVia]
          set vboxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$shape getVia] getBoxes]}]
          foreach vbox $vboxes {
            set rect [list [[$vbox getTechLayer] getName] [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] \
              [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
            if {[{*}$keep $wanted $bin {*}$rect]} {
              lappend found $rect
            }
          }
        } else {
          set rect [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[{*}$keep $wanted $bin {*}$rect]} {
            lappend found $rect
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne "NULL"} {
          set rect [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          if {[{*}$keep $wanted $bin {*}$rect]} {
            lappend found $rect
          }
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[{*}$keep $wanted $bin {*}$rect]} {
      lappend found $rect
    }
  }
  return $found
}

# the least margin, in nm, by which a via and its M2 patch at a point keep
# the spacing rules to the given shapes; 0 or less where one is broken
proc via_clearance {obstacles x y patch} {
  set cut [list [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]]
  set landing [list [expr {min($x - 14, $x + [lindex $patch 0])}] [expr {$y - 9}] \
    [expr {max($x + 14, $x + [lindex $patch 2])}] [expr {$y + 9}]]
  set margin 1000
  foreach obstacle $obstacles {
    lassign $obstacle layer x0 y0 x1 y1
    set box [expr {$layer eq "V1" ? $cut : $landing}]
    lassign $box bx0 by0 bx1 by1
    set dx [expr {max(0, $x0 - $bx1, $bx0 - $x1)}]
    set dy [expr {max(0, $y0 - $by1, $by0 - $y1)}]
    if {$layer eq "V1"} {
      set room [expr {hypot($dx, $dy) - 18}]
    } elseif {$dy == 0 && $y0 < $by1 && $y1 > $by0} {
      set room [expr {$dx - 36}]
    } elseif {$dx == 0} {
      set room [expr {$dy - 18}]
    } else {
      set room [expr {max($dx, $dy) >= 20 ? 1000 : hypot($dx, $dy) - 20}]
    }
    set margin [expr {min($margin, $room)}]
  }
  return [expr {$margin + 1}]
}

# Pins of one net whose V1 vias stand on one M2 track closer than 59 nm,
# two landings and their end-to-end spacing. A change that puts the two
# pins on different nets could then keep neither via, so one pin of each
# such pair is moved to another track, as {net instance pin x y} of both.
proc close_via_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set points [lsort -unique [lmap point [via12_points $net] {join $point}]]
    if {[llength $points] < 2} {
      continue
    }
    set close {}
    foreach first $points {
      foreach second $points {
        lassign $first x0 y0
        lassign $second x1 y1
        if {$y0 == $y1 && $x1 > $x0 && $x1 - $x0 < 59} {
          lappend close [list $first $second]
        }
      }
    }
    if {![llength $close]} {
      continue
    }
    set owners {}
    foreach iterm [$net getITerms] {
      foreach box [pin_boxes $iterm] {
        lassign $box bx0 by0 bx1 by1
        foreach point $points {
          lassign $point x y
          if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
            dict set owners $point $iterm
          }
        }
      }
    }
    foreach pair $close {
      lassign $pair first second
      if {![dict exists $owners $first] || ![dict exists $owners $second]} {
        continue
      }
      set one [dict get $owners $first]
      set other [dict get $owners $second]
      if {$one eq $other} {
        continue
      }
      lappend pairs [list [$net getName] [list [[$one getInst] getName] [[$one getMTerm] getName] {*}$first [$one isOutputSignal]] \
        [list [[$other getInst] getName] [[$other getMTerm] getName] {*}$second [$other isOutputSignal]]]
    }
  }
  return $pairs
}

# one pin of each close pair onto another M2 track: an input before an
# output, and never a pin already held; the pin's new point is on the track
# nearest its old one with no via of the net within 59 nm and, where one
# is, clear of other nets' metal. Returns the pins moved, as spare_pin_points
# does, with the nets whose wiring was removed.
proc spread_close_pairs {pairs held} {
  set block [ord::get_db_block]
  set tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]]
  set chosen {}
  foreach pair $pairs {
    lassign $pair name first second
    set free [lmap pin [list $first $second] {expr {"[lindex $pin 0] [lindex $pin 1]" in $held ? [continue] : $pin}}]
    if {![llength $free]} {
      continue
    }
    set pin [lindex [lsort -integer -index 4 $free] 0]
    if {![dict exists $chosen "[lindex $pin 0] [lindex $pin 1]"]} {
      dict set chosen "[lindex $pin 0] [lindex $pin 1]" [list $name {*}$pin]
    }
  }
  set nets [lsort -unique [lmap item [dict values $chosen] {lindex $item 0}]]
  set points {}
  foreach name $nets {
    set net [$block findNet $name]
    dict set points $name [lmap point [via12_points $net] {join $point}]
    odb::dbWire_destroy [$net getWire]
  }
  set obstacles [metal_near [lmap item [dict values $chosen] {[[$block findInst [lindex $item 1]] findITerm [lindex $item 2]] getBBox}]]
  set moved {}
  dict for {key item} $chosen {
    lassign $item name instance pin old_x old_y
    set inst [$block findInst $instance]
    set best {}
    foreach choice [pin_choices [$inst findITerm $pin] $tracks] {
      lassign $choice x y
      if {$y == $old_y} {
        continue
      }
      set crowded 0
      foreach point [dict get $points $name] {
        lassign $point px py
        if {$py == $y && abs($px - $x) < 59} {
          set crowded 1
        }
      }
      if {$crowded} {
        continue
      }
      set clear [expr {[via_clearance $obstacles $x $y [outward_patch $inst $x]] > 0}]
      set score [list $clear [expr {-abs($y - $old_y)}]]
      if {![llength $best] || [lindex $score 0] > [lindex $best 0 0] ||
          ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] > [lindex $best 0 1])} {
        set best [list $score $x $y]
      }
    }
    if {![llength $best]} {
      puts "  $instance/$pin of $name has no other track"
      continue
    }
    lassign $best -> x y
    dict lappend points $name "$x $y"
    lappend moved [list $instance $pin $x $y 0]
  }
  list $moved $nets
}

# moved pins within 100 nm of a router marker, whose new point the router
# could not use
proc pins_at_markers {report pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $report]
  set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
  close $channel
  set found {}
  foreach pin $pins {
    lassign $pin instance name
    set box [[[[ord::get_db_block] findInst $instance] findITerm $name] getBBox]
    foreach {-> x0 y0 x1 y1} $markers {
      if {[$box xMin] - 100 <= $x1 * $dbu && [$box xMax] + 100 >= $x0 * $dbu &&
          [$box yMin] - 100 <= $y1 * $dbu && [$box yMax] + 100 >= $y0 * $dbu} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}
