# masters that serve each kind of a gate-level patch, all of them LVT spares
set spare_kinds {
  inverter {INVx1 INVx2}
  buffer {BUFx2 BUFx4}
  nand2 {NAND2x1}
  nor2 {NOR2x1}
  ao22 {AO22x1 AO22x2}
  oa22 {OA22x1 OA22x2}
  aoi22 {AOI22x1}
  oai22 {OAI22x1}
  xor2 {XOR2x1 XOR2x2}
  xnor2 {XNOR2x1 XNOR2x2}
  flop {SDFHx1}
}
set tie_low tie_low

proc kind_of_master {name} {
  foreach {kind masters} $::spare_kinds {
    foreach master $masters {
      if {$name eq "${master}_ASAP7_75t_L"} {
        return $kind
      }
    }
  }
  return ""
}

# cell KIND NAME PIN=NET ... [at=SPARE], move INSTANCE PIN OLD NEW and flop
# SPARE REGISTER D=NET; a cell with at= keeps the spare it names
proc read_gate_file {path} {
  set channel [open $path]
  set ::pinned_spares {}
  set cells {}
  set moves {}
  set flops {}
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $fields]} {
      continue
    }
    set where $path:$number
    switch -- [lindex $fields 0] {
      cell {
        lassign $fields -> kind name
        if {![dict exists $::spare_kinds $kind] || $kind eq "flop"} {
          error "$where: $kind is no spare kind"
        }
        set pins {}
        foreach field [lrange $fields 3 end] {
          if {[regexp {^at=(\S+)$} $field -> spare]} {
            dict set ::pinned_spares $name $spare
            continue
          }
          if {![regexp {^([A-Z0-9]+)=(\S+)$} $field -> pin net]} {
            error "$where: can't read $field"
          }
          dict set pins $pin $net
        }
        if {![dict exists $pins Y]} {
          error "$where: $name drives nothing"
        }
        lappend cells [list $kind $name $pins]
      }
      move {
        if {[llength $fields] != 5} {
          error "$where: a move takes an instance, a pin and two nets"
        }
        lappend moves [lrange $fields 1 end]
      }
      flop {
        if {[llength $fields] != 4 || ![regexp {^D=(\S+)$} [lindex $fields 3] -> data]} {
          error "$where: a flop takes a spare, a register and D=NET"
        }
        lappend flops [list [lindex $fields 1] [lindex $fields 2] $data]
      }
      default {
        error "$where: can't read $line"
      }
    }
  }
  close $channel
  list $cells $moves $flops
}

# spares whose output drives nothing yet, by kind, but for those to avoid
proc free_spares {avoid} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst getName] in $avoid} {
      continue
    }
    set kind [kind_of_master [[$inst getMaster] getName]]
    if {$kind eq "" || $kind eq "flop"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([$net getName] eq "[$inst getName]_out" && [llength [$net getITerms]] == 1)} {
      dict lappend found $kind $inst
    }
  }
  return $found
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc point_of_iterm {iterm} {
  inst_centre [$iterm getInst]
}

proc point_of_bterm {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the pin that drives a base net, as a place
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [point_of_iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [point_of_bterm $bterm]
    }
  }
  error "[$net getName] has no driver"
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# worst slack of the paths through a pin in one scene, in ps
proc pin_slack {pin scene side} {
  utl::redirectStringBegin
  report_checks -through $pin -scenes $scene -path_delay $side -format json
  set report [utl::redirectStringEnd]
  if {![regexp {"slack":\s*([-0-9.e+]+)} $report -> slack]} {
    return inf
  }
  expr {1e12 * $slack}
}

proc driver_pin_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# the base nets that the patch reads, with the worst setup slack through
# their driver, in ps
proc read_net_slacks {cells scene} {
  set new_nets [lmap cell $cells {dict get [lindex $cell 2] Y}]
  set readers {}
  foreach cell $cells {
    lassign $cell kind name pins
    dict for {pin net} $pins {
      if {$pin ne "Y" && $net ne $::tie_low && $net ni $new_nets} {
        dict lappend readers $net $name
      }
    }
  }
  set slacks {}
  puts "base nets read by the patch, slack through their driver at $scene:"
  foreach net [lsort [dict keys $readers]] {
    set driver [driver_pin_name [find_net $net]]
    set object [get_pins -quiet $driver]
    if {![llength $object]} {
      set object [get_ports $driver]
    }
    set slack [pin_slack $object $scene max]
    dict set slacks $net $slack
    puts [format "  %-14s %-40s %8.1f ps  %d new loads" $net $driver $slack [llength [lsort -unique [dict get $readers $net]]]]
  }
  return $slacks
}

# a near-critical net, or one that four patch cells or more read, is read
# through a spare buffer of its own, so its driver takes one small load
proc guard_critical_reads {cells_name slacks margin} {
  upvar $cells_name cells
  set readers {}
  foreach cell $cells {
    dict for {pin net} [lindex $cell 2] {
      if {$pin ne "Y" && [dict exists $slacks $net]} {
        dict lappend readers $net [lindex $cell 1]
      }
    }
  }
  set guarded {}
  dict for {net slack} $slacks {
    if {$slack >= $margin && [llength [lsort -unique [dict get $readers $net]]] < 4} {
      continue
    }
    lappend guarded $net
    set buffered patch_${net}_buffered
    set rewritten {}
    foreach cell $cells {
      lassign $cell kind name pins
      dict for {pin value} $pins {
        if {$pin ne "Y" && $value eq $net} {
          dict set pins $pin $buffered
        }
      }
      lappend rewritten [list $kind $name $pins]
    }
    set cells [concat $rewritten [list [list buffer patch_${net}_buffer [dict create A $net Y $buffered]]]]
  }
  puts "reads behind a spare buffer: [llength $guarded] [join $guarded]"
  return $guarded
}

proc move_slacks {moves scene} {
  set slacks {}
  puts "moved pins, slack through them at $scene before the patch:"
  foreach move $moves {
    lassign $move instance pin old new
    set slack [pin_slack [get_pins $instance/$pin] $scene max]
    dict set slacks $instance/$pin $slack
    puts [format "  %-40s %-6s %8.1f ps" $instance $pin $slack]
  }
  return $slacks
}

# the least base slack that a patch cell's path carries: that of the base
# nets it reads and of the moved pins it drives, and for a cell with neither,
# that of the patch cells it is wired to
proc cell_slacks {cells moves net_slacks pin_slacks} {
  set outputs {}
  foreach cell $cells {
    lassign $cell kind name pins
    dict set outputs [dict get $pins Y] $name
  }
  set unknown 1e9
  set slacks {}
  set neighbours {}
  foreach cell $cells {
    lassign $cell kind name pins
    dict set slacks $name $unknown
    dict set neighbours $name {}
    dict for {pin net} $pins {
      if {$pin ne "Y" && [dict exists $net_slacks $net]} {
        dict set slacks $name [expr {min([dict get $slacks $name], [dict get $net_slacks $net])}]
      }
      if {$pin ne "Y" && [dict exists $outputs $net]} {
        dict lappend neighbours $name [dict get $outputs $net]
        dict lappend neighbours [dict get $outputs $net] $name
      }
    }
  }
  foreach move $moves {
    lassign $move instance pin old new
    if {[dict exists $outputs $new]} {
      set name [dict get $outputs $new]
      dict set slacks $name [expr {min([dict get $slacks $name], [dict get $pin_slacks $instance/$pin])}]
    }
  }
  while 1 {
    set updates {}
    dict for {name slack} $slacks {
      if {$slack < $unknown} {
        continue
      }
      foreach neighbour [dict get $neighbours $name] {
        set slack [expr {min($slack, [dict get $slacks $neighbour])}]
      }
      if {$slack < $unknown} {
        dict set updates $name $slack
      }
    }
    if {![dict size $updates]} {
      break
    }
    set slacks [dict merge $slacks $updates]
  }
  return $slacks
}

# places of the pins around each patch cell: the driver of every base net it
# reads, the moved pins and fixed flops it drives, and the names of the patch
# cells it is wired to, whose places are not known yet
proc patch_links {cells moves flops} {
  set driver_of {}
  foreach cell $cells {
    lassign $cell kind name pins
    dict set driver_of [dict get $pins Y] $name
  }
  set fixed_loads {}
  foreach move $moves {
    lassign $move instance pin old new
    dict lappend fixed_loads $new [inst_centre [find_inst $instance]]
  }
  foreach flop $flops {
    lassign $flop spare register data
    dict lappend fixed_loads $data [inst_centre [find_inst $spare]]
  }
  set readers {}
  set pins_of {}
  foreach cell $cells {
    lassign $cell kind name pins
    dict set pins_of $name $pins
    dict for {pin net} $pins {
      if {$pin ne "Y"} {
        dict lappend readers $net $name
      }
    }
  }

  set links {}
  foreach cell $cells {
    lassign $cell kind name pins
    set points {}
    set neighbours {}
    dict for {pin net} $pins {
      if {$net eq $::tie_low} {
        continue
      }
      if {$pin eq "Y"} {
        if {[dict exists $fixed_loads $net]} {
          lappend points {*}[dict get $fixed_loads $net]
        }
        if {[dict exists $readers $net]} {
          lappend neighbours {*}[dict get $readers $net]
        }
        set base [[ord::get_db_block] findNet $net]
        if {$base ne "NULL"} {
          error "$name drives $net, which the base already has"
        }
      } elseif {[dict exists $driver_of $net]} {
        lappend neighbours [dict get $driver_of $net]
      } else {
        lappend points [driver_point [find_net $net]]
      }
    }
    set output [dict get $pins Y]
    set fanout [expr {[dict exists $fixed_loads $output] ? [llength [dict get $fixed_loads $output]] : 0}]
    foreach reader [lsort -unique $neighbours] {
      dict for {pin net} [dict get $pins_of $reader] {
        if {$pin ne "Y" && $net eq $output} {
          incr fanout
        }
      }
    }
    dict set links $name [list $points $neighbours $fanout]
  }
  return $links
}

# the centroid of a cell's pins, with the places of its linked cells taken
# from the given dict where they are known
proc pin_centroid {links name places} {
  lassign [dict get $links $name] points neighbours
  foreach neighbour $neighbours {
    if {[dict exists $places $neighbour]} {
      lappend points [dict get $places $neighbour]
    }
  }
  if {![llength $points]} {
    return {}
  }
  centroid $points
}

# M2 metal of the base by track: the intervals that wires, vias and rails
# take on each horizontal track, with the net that owns them
proc m2_occupancy {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M2]
  set tracks [lsort -integer -unique [[$block findTrackGrid $layer] getGridY]]
  set taken {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M1 M2}} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        } elseif {[[$shape getTechLayer] getName] eq "M2"} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set first [lsearch -integer -sorted -bisect $tracks $y0]
      foreach y [lrange $tracks [expr {max(0, $first)}] end] {
        if {$y > $y1} {
          break
        }
        if {$y >= $y0} {
          dict lappend taken $y [list $x0 $x1 [$net getName]]
        }
      }
    }
  }
  list $tracks $taken
}

# the M2 tracks on which a via can land inside an input or output pin and
# meet no metal of another net within the end-of-line reach
proc free_pin_tracks {iterm occupancy own_nets} {
  lassign $occupancy tracks taken
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inset [expr {round(0.011 * $dbu)}]
  set reach [expr {round(0.054 * $dbu)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set free {}
  set first [lsearch -integer -sorted -bisect $tracks [expr {[$box yMin] + $inset}]]
  foreach y [lrange $tracks [expr {max(0, $first)}] end] {
    if {$y > [$box yMax] - $inset} {
      break
    }
    if {$y < [$box yMin] + $inset} {
      continue
    }
    set clear 1
    if {[dict exists $taken $y]} {
      foreach interval [dict get $taken $y] {
        lassign $interval x0 x1 owner
        if {$owner ni $own_nets && $x1 >= $x - $reach && $x0 <= $x + $reach} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      lappend free $y
    }
  }
  list $x $free
}

# whether every net of a patch cell, the group's tie-low net included, can
# reach its own pin of the spare on M2 through held wires: pins of different
# nets that stand close need different tracks, since their vias' M2 ends
# would face each other
proc spare_reachable {spare pins occupancy} {
  set tie [[spare_tie $spare] getName]
  set needs {}
  dict for {pin net} $pins {
    if {$net eq $::tie_low} {
      set net $tie
    }
    lassign [free_pin_tracks [$spare findITerm $pin] $occupancy [list $tie]] x free
    if {![llength $free]} {
      return 0
    }
    lappend needs [list $net $x $free]
  }
  pin_tracks_fit [lsort -index 2 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $needs] {}
}

proc pin_tracks_fit {needs chosen} {
  if {![llength $needs]} {
    return 1
  }
  lassign [lindex $needs 0] net x free
  foreach y $free {
    set clash 0
    foreach taken $chosen {
      lassign $taken other_net other_x other_y
      if {$other_y == $y && $other_net ne $net && abs($other_x - $x) < 0.108 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        set clash 1
        break
      }
    }
    if {!$clash && [pin_tracks_fit [lrange $needs 1 end] [concat $chosen [list [list $net $x $y]]]]} {
      return 1
    }
  }
  return 0
}

# masters of a kind that can drive a net of this many pins; a buffer or
# inverter with four loads or more takes the stronger spare of its group
proc masters_for {kind fanout} {
  set masters [dict get $::spare_kinds $kind]
  if {$kind in {buffer inverter} && $fanout >= 4} {
    set masters [lrange $masters end end]
  }
  lmap master $masters {format %s_ASAP7_75t_L $master}
}

# each round relaxes the places of the unmapped cells towards their pins,
# then maps the cell of least base slack among those with a known place onto
# its nearest free spare whose pins are reachable, so the critical lane
# takes the nearest spares and the rest follow their neighbours
proc map_patch_cells {cells links occupancy slacks avoid} {
  set free [free_spares $avoid]
  set kinds {}
  set pins_of {}
  foreach cell $cells {
    dict set kinds [lindex $cell 1] [lindex $cell 0]
    dict set pins_of [lindex $cell 1] [lindex $cell 2]
  }
  set reachable {}
  set passed_over {}
  set mapped {}
  set places {}

  # named spares first; one that is taken, avoided or unreachable gives way
  # to the nearest free spare of its kind
  dict for {name spare_name} $::pinned_spares {
    set kind [dict get $kinds $name]
    set wanted [find_inst $spare_name]
    if {[kind_of_master [[$wanted getMaster] getName]] ne $kind} {
      error "$name is a $kind, $spare_name is not"
    }
    set best {}
    foreach spare [dict get $free $kind] {
      if {![spare_reachable $spare [dict get $pins_of $name] $occupancy]} {
        continue
      }
      set gap [manhattan [inst_centre $wanted] [inst_centre $spare]]
      if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap $spare]
      }
    }
    if {![llength $best]} {
      error "no free spare of kind $kind has M2 tracks free for the nets of $name"
    }
    set spare [lindex $best 1]
    if {$spare ne $wanted} {
      puts "$name takes [$spare getName] in place of $spare_name"
    }
    dict set mapped $name $spare
    dict set places $name [inst_centre $spare]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
  }

  while {[dict size $mapped] < [llength $cells]} {
    set guesses $places
    for {set round 0} {$round < 20} {incr round} {
      foreach name [dict keys $kinds] {
        if {![dict exists $mapped $name]} {
          set point [pin_centroid $links $name $guesses]
          if {[llength $point]} {
            dict set guesses $name $point
          }
        }
      }
    }

    set order {}
    foreach name [dict keys $kinds] {
      if {![dict exists $mapped $name] && [dict exists $guesses $name]} {
        lappend order [list $name [dict get $slacks $name]]
      }
    }
    if {![llength $order]} {
      set left {}
      foreach name [dict keys $kinds] {
        if {![dict exists $mapped $name]} {
          lappend left $name
        }
      }
      error "patch cells without a pin of known place: $left"
    }
    set name [lindex [lsort -real -index 1 $order] 0 0]
    set kind [dict get $kinds $name]
    if {![dict exists $free $kind]} {
      error "the base has no spare of kind $kind for $name"
    }
    set masters [masters_for $kind [lindex [dict get $links $name] 2]]
    set target [dict get $guesses $name]
    set best {}
    foreach spare [dict get $free $kind] {
      if {[[$spare getMaster] getName] ni $masters} {
        continue
      }
      set key "$name [$spare getName]"
      if {![dict exists $reachable $key]} {
        dict set reachable $key [spare_reachable $spare [dict get $pins_of $name] $occupancy]
      }
      if {![dict get $reachable $key]} {
        dict set passed_over [$spare getName] 1
        continue
      }
      set gap [manhattan $target [inst_centre $spare]]
      if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap $spare]
      }
    }
    if {![llength $best]} {
      error "no free spare of [join $masters { or }] has M2 tracks free for the nets of $name"
    }
    set spare [lindex $best 1]
    dict set mapped $name $spare
    dict set places $name [inst_centre $spare]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
  }
  puts "spares passed over for want of free M2 tracks at their pins: [dict size $passed_over]"
  return $mapped
}

# connections of the spare base change here, and every net whose pins change
# is recorded
proc connect_pin {inst pin net_name tie} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set net [expr {$net_name eq $::tie_low ? $tie : [find_net $net_name]}]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

# the tie-low net that holds a spare's inputs
proc spare_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie_low [[$iterm getNet] getName]]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] is on no tie-low net"
}

proc apply_patch {cells moves flops mapped} {
  set block [ord::get_db_block]
  set ::changed_nets {}
  foreach cell $cells {
    lassign $cell kind name pins
    if {[odb::dbNet_create $block [dict get $pins Y]] eq "NULL"} {
      error "can't create net [dict get $pins Y]"
    }
  }

  foreach cell $cells {
    lassign $cell kind name pins
    set spare [dict get $mapped $name]
    set tie [spare_tie $spare]
    set untouched [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    set inputs {}
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getMTerm] getName]
      }
    }
    if {[lsort $inputs] ne [lsort [lsearch -all -inline -not -exact [dict keys $pins] Y]]} {
      error "$name names pins [dict keys $pins], [$spare getName] has $inputs and Y"
    }
    dict for {pin net} $pins {
      connect_pin $spare $pin $net $tie
    }
    $spare setDoNotTouch $untouched
  }

  foreach flop $flops {
    lassign $flop spare_name register data
    set spare [find_inst $spare_name]
    if {[kind_of_master [[$spare getMaster] getName]] ne "flop"} {
      error "$spare_name is no spare flop"
    }
    if {![string match spare_*_tie_low [[[$spare findITerm D] getNet] getName]]} {
      error "$spare_name is in use already"
    }
    connect_pin $spare D $data {}
    if {[$block findInst $register] ne "NULL"} {
      error "the base has a register $register already"
    }

    # the database keeps the brackets of a register's name escaped, as the
    # netlist reader left them, so the DEF and the extraction find it
    $spare rename [string map {[ \\[ ] \\]} $register]
  }

  foreach move $moves {
    lassign $move instance pin old new
    set iterm [[find_inst $instance] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
      error "$instance/$pin is not on net $old"
    }
    connect_pin [find_inst $instance] $pin $new {}
  }
  lsort [dict keys $::changed_nets]
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# mapping table, with each cell's distance from the centroid of its pins
# once every cell stands on its spare
proc report_mapping {cells links mapped path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set places {}
  dict for {name spare} $mapped {
    dict set places $name [inst_centre $spare]
  }
  set lines [list [format "%-34s %-22s %-20s %s" "# patch cell" spare master distance_um]]
  set by_kind {}
  set distances {}
  foreach cell $cells {
    lassign $cell kind name pins
    set spare [dict get $mapped $name]
    set gap [expr {double([manhattan [pin_centroid $links $name $places] [dict get $places $name]]) / $dbu}]
    lappend distances $gap
    dict incr by_kind $kind
    lappend lines [format "%-34s %-22s %-20s %6.2f" $name [$spare getName] [[$spare getMaster] getName] $gap]
  }
  write_lines $path $lines
  puts [join $lines \n]
  set sorted [lsort -real $distances]
  puts [format "mapped %d cells (%s); distance from pins' centroid: median %.2f um, mean %.2f um, largest %.2f um" \
    [llength $cells] [join [lmap {kind count} $by_kind {format "%s %d" $kind $count}] {, }] \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
    [lindex $sorted end]]
}

# routed wire length of each net, in um, from the router's own wires
proc report_wire_lengths {nets path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lines [list [format "%-34s %6s %s" "# net" pins wire_um]]
  set total 0.0
  foreach name $nets {
    set net [find_net $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set total [expr {$total + $length}]
    lappend lines [format "%-34s %6d %8.2f" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $length]
  }
  write_lines $path $lines
  puts [join $lines \n]
  puts [format "changed nets: %d, %.1f um of wire" [llength $nets] $total]
}

# instances by name and master, to show that routing added no cell
proc inst_signature {} {
  lsort [lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}]
}

# every routed net outside the changed set becomes a special net with its
# wire's shapes, so the router sees them as fixed metal and moves none of them
proc hold_as_special {changed} {
  set keep {}
  foreach name $changed {
    dict set keep $name 1
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $keep [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return $held
}

# net statements of a DEF's NETS section, by name
proc def_net_statements {path names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set input [open $path]
  set found {}
  set inside 0
  set statement ""
  while {[gets $input line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    append statement $line \n
    if {[string index [string trimright $line] end] eq ";"} {
      regexp {^\s*-\s+(\S+)} $statement -> name
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set found $name $statement
      }
      set statement ""
    }
  }
  close $input
  return $found
}

# the patched DEF with the changed nets' statements taken from the held
# route, so every other net keeps the spare base's wiring as written
proc splice_nets {patched routed names path} {
  set routes [def_net_statements $routed $names]
  if {[dict size $routes] != [llength $names]} {
    error "$routed lacks [expr {[llength $names] - [dict size $routes]}] of the changed nets"
  }
  set input [open $patched]
  set output [open $path w]
  set inside 0
  set statement ""
  set replaced 0
  while {[gets $input line] >= 0} {
    if {!$inside} {
      puts $output $line
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {$line eq "END NETS"} {
      puts $output $line
      set inside 0
      continue
    }
    append statement $line \n
    if {[string index [string trimright $line] end] eq ";"} {
      regexp {^\s*-\s+(\S+)} $statement -> name
      set name [string map {\\ {}} $name]
      if {[dict exists $routes $name]} {
        puts -nonewline $output [dict get $routes $name]
        incr replaced
      } else {
        puts -nonewline $output $statement
      }
      set statement ""
    }
  }
  close $input
  close $output
  if {$replaced != [llength $names]} {
    error "$patched holds $replaced of the [llength $names] changed nets"
  }
}

# spares of the patch that stand within reach of a router marker, which a
# new mapping passes over
proc spares_at_markers {report map_path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round(0.5 * $dbu)}]
  set channel [open $report]
  set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
  close $channel
  set found {}
  foreach line [lrange [read_lines $map_path] 1 end] {
    set spare [find_inst [lindex $line 1]]
    set box [$spare getBBox]
    foreach {-> x0 y0 x1 y1} $markers {
      if {[$box xMin] - $reach <= $x1 * $dbu && [$box xMax] + $reach >= $x0 * $dbu &&
          [$box yMin] - $reach <= $y1 * $dbu && [$box yMax] + $reach >= $y0 * $dbu} {
        dict set found [$spare getName] 1
        break
      }
    }
  }
  dict keys $found
}

proc read_avoided {path} {
  if {![file exists $path]} {
    return {}
  }
  set avoided [read_lines $path]
  puts "spares left out after an earlier route's markers: [join $avoided]"
  return $avoided
}

# timing ends of the patch in the base, in ps: the arrival at the driver of
# each base net it reads, and the required time at each pin it drives. A
# spare flop's data pin is tied, so its required time is the next clock edge
# at its clock pin less a setup time of 50 ps.
proc patch_path_ends {cells moves flops} {
  set new_nets [lmap cell $cells {dict get [lindex $cell 2] Y}]
  set arrivals {}
  foreach cell $cells {
    dict for {pin net} [lindex $cell 2] {
      if {$pin eq "Y" || $net eq $::tie_low || $net in $new_nets || [dict exists $arrivals $net]} {
        continue
      }
      set driver [driver_pin_name [find_net $net]]
      set object [get_pins -quiet $driver]
      if {![llength $object]} {
        set object [get_ports $driver]
      }
      dict set arrivals $net [finite [get_property $object arrival_max] 0.0]
    }
  }
  set requireds {}
  foreach move $moves {
    lassign $move instance pin old new
    dict set requireds $instance/$pin [finite [get_property [get_pins $instance/$pin] required_max] 1e6]
  }
  foreach flop $flops {
    lassign $flop spare register data
    set clock_pin [get_pins $spare/CLK]
    set period [get_property [lindex [get_property $clock_pin clocks] 0] period]
    dict set requireds $spare/D [expr {$period + [get_property $clock_pin arrival_max_rise] - 50.0}]
  }
  list $arrivals $requireds
}

proc finite {value fallback} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return $fallback
  }
  return $value
}

# a coarse model of the patch's paths for comparing mappings: each cell
# takes 45 ps and 1.05 ps per um of its output net's half perimeter, divided
# by its drive strength, and a branch off a base net 0.5 ps per um; the
# figures were read off the first routed mappings at the slow corner
proc patch_model {cells moves flops ends} {
  lassign $ends arrivals requireds
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver_of {}
  foreach cell $cells {
    dict set driver_of [dict get [lindex $cell 2] Y] [lindex $cell 1]
  }
  set loads {}
  foreach move $moves {
    lassign $move instance pin old new
    lassign [inst_centre [find_inst $instance]] x y
    dict lappend loads $new [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $requireds $instance/$pin]]
  }
  foreach flop $flops {
    lassign $flop spare register data
    lassign [inst_centre [find_inst $spare]] x y
    dict lappend loads $data [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $requireds $spare/D]]
  }

  set model {}
  set base_pins {}
  foreach cell $cells {
    lassign $cell kind name pins
    set output [dict get $pins Y]
    set from_cells {}
    set from_nets {}
    dict for {pin net} $pins {
      if {$pin eq "Y" || $net eq $::tie_low} {
        continue
      }
      if {[dict exists $driver_of $net]} {
        lappend from_cells [dict get $driver_of $net]
      } else {
        lappend from_nets $net
        if {![dict exists $base_pins $net]} {
          set points {}
          foreach iterm [[find_net $net] getITerms] {
            lassign [inst_centre [$iterm getInst]] x y
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          }
          foreach bterm [[find_net $net] getBTerms] {
            lassign [point_of_bterm $bterm] x y
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          }
          dict set base_pins $net $points
        }
      }
    }
    set readers {}
    foreach other $cells {
      if {$output in [dict values [lindex $other 2]] && [dict get [lindex $other 2] Y] ne $output} {
        lappend readers [lindex $other 1]
      }
    }
    set fixed [expr {[dict exists $loads $output] ? [dict get $loads $output] : {}}]
    dict set model $name [dict create from_cells [lsort -unique $from_cells] from_nets [lsort -unique $from_nets] \
      readers [lsort -unique $readers] fixed $fixed]
  }

  # cells in the order of their inputs
  set order {}
  set placed {}
  while {[llength $order] < [dict size $model]} {
    set progress 0
    dict for {name item} $model {
      if {[dict exists $placed $name]} {
        continue
      }
      set ready 1
      foreach from [dict get $item from_cells] {
        if {![dict exists $placed $from]} {
          set ready 0
        }
      }
      if {$ready} {
        lappend order $name
        dict set placed $name 1
        set progress 1
      }
    }
    if {!$progress} {
      error "the patch has a loop"
    }
  }
  list $model $order $base_pins $arrivals
}

proc drive_of {master} {
  if {[regexp {x(\d+)} $master -> drive]} {
    return $drive
  }
  return 1
}

# estimated slack of each patch cell's output, and the worst of them
proc estimate_patch {patch places masters} {
  lassign $patch model order base_pins arrivals
  set delays {}
  set arrival {}
  foreach name $order {
    set item [dict get $model $name]
    lassign [dict get $places $name] x y
    set left $x
    set right $x
    set bottom $y
    set top $y
    foreach reader [dict get $item readers] {
      lassign [dict get $places $reader] px py
      set left [expr {min($left, $px)}]
      set right [expr {max($right, $px)}]
      set bottom [expr {min($bottom, $py)}]
      set top [expr {max($top, $py)}]
    }
    foreach load [dict get $item fixed] {
      lassign $load px py
      set left [expr {min($left, $px)}]
      set right [expr {max($right, $px)}]
      set bottom [expr {min($bottom, $py)}]
      set top [expr {max($top, $py)}]
    }
    set delay [expr {45.0 + 1.05 * ($right - $left + $top - $bottom) / [drive_of [dict get $masters $name]]}]
    dict set delays $name $delay
    set latest 0.0
    foreach from [dict get $item from_cells] {
      set latest [expr {max($latest, [dict get $arrival $from])}]
    }
    foreach net [dict get $item from_nets] {
      set branch inf
      foreach point [dict get $base_pins $net] {
        set branch [expr {min($branch, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
      set latest [expr {max($latest, [dict get $arrivals $net] + 0.5 * $branch)}]
    }
    dict set arrival $name [expr {$latest + $delay}]
  }
  set required {}
  set slacks {}
  set worst inf
  foreach name [lreverse $order] {
    set item [dict get $model $name]
    set limit 1e6
    foreach load [dict get $item fixed] {
      set limit [expr {min($limit, [lindex $load 2])}]
    }
    foreach reader [dict get $item readers] {
      set limit [expr {min($limit, [dict get $required $reader] - [dict get $delays $reader])}]
    }
    dict set required $name $limit
    set slack [expr {$limit - [dict get $arrival $name]}]
    dict set slacks $name $slack
    set worst [expr {min($worst, $slack)}]
  }
  list $worst $slacks
}

# moves of single cells to other free spares of their kind, or swaps of two
# cells of one kind, kept where they raise the estimated worst slack, or keep
# it and lower the sum of negative slacks. Each sweep tries every cell on a
# negative slack on the spares nearest its place, and the sweeps end when
# one finds nothing.
proc refine_mapping {cells mapped patch links occupancy avoid} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set kinds {}
  set pins_of {}
  foreach cell $cells {
    dict set kinds [lindex $cell 1] [lindex $cell 0]
    dict set pins_of [lindex $cell 1] [lindex $cell 2]
  }
  set places {}
  set masters {}
  set owner {}
  dict for {name spare} $mapped {
    lassign [inst_centre $spare] x y
    dict set places $name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    dict set masters $name [[$spare getMaster] getName]
    dict set owner [$spare getName] $name
  }
  set pool [free_spares $avoid]
  foreach name [dict keys $mapped] {
    dict lappend pool [dict get $kinds $name] [dict get $mapped $name]
  }
  set reachable {}
  set score [patch_score [estimate_patch $patch $places $masters]]
  set start [lindex $score 0]
  set moves 0
  for {set sweep 0} {$sweep < 40} {incr sweep} {
    set moved 0
    lassign [estimate_patch $patch $places $masters] worst slacks
    foreach name [lindex $patch 1] {
      if {[dict get $slacks $name] >= 0 || [dict exists $::pinned_spares $name]} {
        continue
      }
      set kind [dict get $kinds $name]
      set allowed [masters_for $kind [lindex [dict get $links $name] 2]]
      lassign [dict get $places $name] x y
      set nearby {}
      foreach spare [dict get $pool $kind] {
        if {[[$spare getMaster] getName] ni $allowed || $spare eq [dict get $mapped $name]} {
          continue
        }
        lassign [inst_centre $spare] sx sy
        lappend nearby [list [expr {abs(double($sx) / $dbu - $x) + abs(double($sy) / $dbu - $y)}] $spare]
      }
      set best {}
      foreach item [lrange [lsort -real -index 0 $nearby] 0 24] {
        set spare [lindex $item 1]
        set other [expr {[dict exists $owner [$spare getName]] ? [dict get $owner [$spare getName]] : ""}]
        if {$other ne "" && ([dict exists $::pinned_spares $other] ||
            [dict get $masters $name] ni [masters_for $kind [lindex [dict get $links $other] 2]])} {
          continue
        }
        set fits 1
        foreach {cell target} [list $name $spare $other [dict get $mapped $name]] {
          if {$cell eq ""} {
            continue
          }
          set key "$cell [$target getName]"
          if {![dict exists $reachable $key]} {
            dict set reachable $key [spare_reachable $target [dict get $pins_of $cell] $occupancy]
          }
          set fits [expr {$fits && [dict get $reachable $key]}]
        }
        if {!$fits} {
          continue
        }
        set trial_places $places
        set trial_masters $masters
        lassign [inst_centre $spare] sx sy
        dict set trial_places $name [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
        dict set trial_masters $name [[$spare getMaster] getName]
        if {$other ne ""} {
          dict set trial_places $other [dict get $places $name]
          dict set trial_masters $other [dict get $masters $name]
        }
        set trial [patch_score [estimate_patch $patch $trial_places $trial_masters]]
        if {[better_score $trial [expr {[llength $best] ? [lindex $best 0] : $score}]]} {
          set best [list $trial $spare $other]
        }
      }
      if {![llength $best]} {
        continue
      }
      lassign $best score spare other
      set old [dict get $mapped $name]
      dict unset owner [$old getName]
      dict set mapped $name $spare
      dict set owner [$spare getName] $name
      if {$other ne ""} {
        dict set mapped $other $old
        dict set owner [$old getName] $other
      }
      foreach cell [list $name $other] {
        if {$cell ne ""} {
          lassign [inst_centre [dict get $mapped $cell]] x y
          dict set places $cell [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          dict set masters $cell [[[dict get $mapped $cell] getMaster] getName]
        }
      }
      incr moved
    }
    incr moves $moved
    if {!$moved} {
      break
    }
  }
  lassign [estimate_patch $patch $places $masters] worst slacks
  puts [format "refined mapping: %d moves in %d sweeps, estimated worst slack %.1f ps before and %.1f ps after" \
    $moves $sweep $start $worst]
  puts "estimated worst path:"
  foreach name [lindex $patch 1] {
    if {[dict get $slacks $name] <= $worst + 1.0} {
      lassign [dict get $places $name] x y
      puts [format "  %-28s %-22s (%6.1f %6.1f)" $name [[dict get $mapped $name] getName] $x $y]
    }
  }
  return $mapped
}

# worst slack and the sum of negative slacks of an estimate
proc patch_score {estimate} {
  lassign $estimate worst slacks
  set total 0.0
  foreach slack [dict values $slacks] {
    set total [expr {$total + min(0.0, $slack)}]
  }
  list $worst $total
}

proc better_score {trial current} {
  lassign $trial worst total
  lassign $current current_worst current_total
  expr {$worst > $current_worst + 0.5 || ($worst > $current_worst - 0.5 && $total > $current_total + 0.5)}
}


# the V1 vias of the spare base on the pins of the changed nets, found in
# the changed nets' wiring before it is removed, each with the M2 patches
# drawn at it, and the pin it stands on now: a moved pin keeps the via of
# its old net, a spare input the via of its tie net and a spare output the
# via of its own net
proc pin_vias {names} {
  set block [ord::get_db_block]
  set candidates {}
  foreach name $names {
    foreach iterm [[find_net $name] getITerms] {
      lappend candidates [list $iterm [pin_boxes $iterm]]
    }
  }
  set found {}
  set stray 0
  foreach name $names {
    set wire [[find_net $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set vias {}
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getName] eq "VIA12"} {
        lappend vias $point
      } elseif {$op == $odb::dbWireDecoder_RECT && [[$decoder getLayer] getName] eq "M2"} {
        dict lappend patches $point [$decoder getRect]
      }
    }
    foreach via $vias {
      lassign $via x y
      set owner {}
      foreach candidate $candidates {
        lassign $candidate iterm boxes
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set owner $iterm
            break
          }
        }
        if {$owner ne ""} {
          break
        }
      }
      if {$owner eq ""} {
        incr stray
        continue
      }
      set rects [expr {[dict exists $patches $via] ? [dict get $patches $via] : {}}]
      lappend found [list [[$owner getInst] getName] [[$owner getMTerm] getName] $x $y $rects]
    }
  }
  if {$stray} {
    error "$stray V1 vias of the changed nets stand on no pin of them"
  }
  return $found
}

# the base's V1 vias, with their M2 patches, laid into the wiring of the net
# that each pin is on now, for the router to reach from M2
proc draw_pin_vias {vias} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [$tech findVia VIA12]
  set by_net {}
  foreach item $vias {
    lassign $item instance pin x y rects
    set iterm [[find_inst $instance] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$instance/$pin is on no net"
    }
    dict lappend by_net [[$iterm getNet] getName] [list $x $y $rects]
  }
  dict for {name stubs} $by_net {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach stub $stubs {
      lassign $stub x y rects
      $encoder newPath [$tech findLayer M1] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
      foreach rect $rects {
        $encoder newPath [$tech findLayer M2] ROUTED
        $encoder addPoint $x $y
        $encoder addRect {*}$rect
      }
    }
    $encoder end
  }
  return [dict size $by_net]
}

proc write_pin_vias {path vias} {
  write_lines $path [lmap item $vias {join $item "\t"}]
}

proc read_pin_vias {path} {
  lmap line [read_lines $path] {split $line "\t"}
}

# the base's vias against those of the routed changed nets: each must still
# stand, and no new one may come
proc compare_pin_vias {vias names} {
  set wanted {}
  foreach item $vias {
    dict incr wanted "[lindex $item 2] [lindex $item 3]"
  }
  set routed {}
  foreach name $names {
    foreach point [via12_points [find_net $name]] {
      dict incr routed [join $point]
    }
  }
  set gone [lmap key [dict keys $wanted] {expr {[dict exists $routed $key] ? [continue] : $key}}]
  set new [lmap key [dict keys $routed] {expr {[dict exists $wanted $key] ? [continue] : $key}}]
  puts "V1 vias on the changed nets: [dict size $wanted] of the base, [dict size $routed] routed, [llength $gone] gone, [llength $new] new"
  list $gone $new
}

# nets that the patch left with no pin, which are removed
proc remove_empty_nets {names} {
  set removed {}
  foreach name $names {
    set net [find_net $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      lappend removed $name
    }
  }
  return $removed
}

proc present_nets {names} {
  set block [ord::get_db_block]
  lmap name $names {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}
}

# V1 blockages over every touched pin but for a hole at each of the base's
# vias into it, as the spare routes block their pins; a pin that the base
# entered twice (a tie-low output with two V1 cuts) keeps both holes, where
# a blockage for each via alone would cover the other one
proc block_pin_access {vias} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set half [expr {9 + 18}]
  set holes {}
  foreach item $vias {
    lassign $item instance pin x y
    dict lappend holes [list $instance $pin] [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  set blockages {}
  dict for {key pin_holes} $holes {
    lassign $key instance pin
    foreach box [pin_boxes [[$block findInst $instance] findITerm $pin]] {
      set pieces [list $box]
      foreach hole $pin_holes {
        set pieces [concat {*}[lmap piece $pieces {box_minus $piece $hole}]]
      }
      foreach piece $pieces {
        lappend blockages [odb::dbObstruction_create $block $layer {*}$piece]
      }
    }
  }
  return $blockages
}
