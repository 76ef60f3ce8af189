proc plain_flops {} {
  set flops {}
  foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![[$inst getMaster] isBlock]} {
      lappend flops $inst
    }
  }
  return $flops
}

# the kit names each scan flop after its plain flop (DFFHQNx2 becomes SDFHx2)
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_\w+)$} $name -> edge drive kit]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDF$edge${drive}_$kit]
}

# flops whose names match one of the patterns in keep stay plain
proc scan_replace_flops {enable_port {keep {}}} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set replaced 0
  set refused {}
  foreach inst [plain_flops] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
      continue
    }
    set name [$inst getName]
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
      lappend refused "$name ([$master getName])"
      continue
    }

    # the twin has two more pins, so the instance is made anew under its own name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr replaced
  }
  if {[llength $refused]} {
    error "no scan twin for [llength $refused] flops, such as [lindex $refused 0]"
  }
  return $replaced
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# up the west half of the strip and down the east half, in bands that turn
# at each end, so a chain starts and ends at the interface edge
proc scan_chain_order {flops band_height} {
  set placed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach column [list [lrange $placed 0 $half-1] [lrange $placed $half end]] direction {up down} {
    set bands {}
    foreach item $column {
      dict lappend bands [expr {[lindex $item 2] / $band_height}] $item
    }
    set band_order [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_order [lreverse $band_order]
    }
    set turn 0
    foreach band $band_order {
      set row [lsort -integer -index 1 [dict get $bands $band]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      incr turn
    }
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# removes the tie cell on a net, and a buffer between them
proc remove_tie_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    set tie_net [[$driver findITerm A] getNet]
    set tie [net_driver $tie_net]
    odb::dbInst_destroy $driver
    if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    return
  }
  if {![string match TIE* $master]} {
    error "[$net getName] is driven by [$driver getName] ($master), not by a tie cell"
  }
  odb::dbInst_destroy $driver
}

# stitches the scan flops of one clock into the chains whose port indices are
# given, so a level with several clocks calls it once for each
proc scan_stitch_chains {chains clock buffer} {
  set block [ord::get_db_block]
  set scan {}
  foreach inst [scan_flops] {
    dict set scan $inst 1
  }
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[dict exists $scan $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "no unstitched scan flop is clocked by $clock"
  }

  # balanced strips from west to east, one chain each
  set strips {}
  foreach inst $flops {
    lappend strips [list $inst [lindex [inst_centre $inst] 0]]
  }
  set strips [lsort -integer -index 1 $strips]
  set count [llength $strips]
  set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
  set chain_count [llength $chains]
  set lengths {}
  foreach chain $chains {
    set index [llength $lengths]
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set members [lmap item [lrange $strips $first $last] {lindex $item 0}]
    set order [scan_chain_order $members $band_height]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }

    # the port was tied low until now, so the tie makes way for a buffer
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    remove_tie_driver $port_net
    set out [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] scan_out_buffer_$chain]
    [$out findITerm A] connect $net
    [$out findITerm Y] connect $port_net
    lappend lengths [llength $order]
  }
  puts "scan chains: [join $lengths { and }] flops"
  return $lengths
}
