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
# its spare gates and the data inputs of its spare flops, and outputs stay
# open. A spare flop takes the leaf of the nearest chain flop whose chain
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
