# standard-cell and macro area in um2, each plain flop counted as its scan twin
proc netlist_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [plain_flops] {
    dict set flops $inst 1
  }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $flops $inst] && [scan_twin $master] ne "NULL"} {
      set master [scan_twin $master]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  list $cell_area $macro_area
}

proc macros_by_name {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $macros] {lindex $item 1}
}

# spreads the pins evenly over the tracks of the layer between two points of
# an edge, in the order given
proc place_edge_pins {names edge layer from to length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {south north}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set free [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]
  set count [llength $names]
  if {[llength $free] < $count} {
    error "$count pins need more than the [llength $free] tracks of $layer between $from and $to um"
  }

  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach name $names {
    set along [expr {double([lindex $free [expr {int(($index + 0.5) * $step)}]]) / $dbu}]
    switch $edge {
      south {set location [list $along [expr {[$die yMin] / double($dbu) + $length / 2}]]}
      north {set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]]}
      west {set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $along]}
      east {set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]}
    }
    if {$edge in {south north}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# gives each macro its own tie cell for its constant inputs, kept out of
# repair, so that no tie cells or buffers crowd its pin channel
proc tie_macro_pins {} {
  set block [ord::get_db_block]
  foreach inst [macros_by_name] {
    set ties {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
        dict lappend ties $driver $iterm
      }
    }
    set index 0
    dict for {tie iterms} $ties {
      set name "[$inst getName]_tie$index"
      set own_tie [odb::dbInst_create $block [$tie getMaster] $name]
      # a net that shares its name with an instance loses its parasitics in
      # the SPEF reader, so the net takes a name of its own
      set own_net [odb::dbNet_create $block "[$inst getName]_constant$index"]
      foreach output [$own_tie getITerms] {
        if {[$output isOutputSignal]} {
          $output connect $own_net
        }
      }
      set old_net [[lindex $iterms 0] getNet]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $own_net
      }
      $own_net setDoNotTouch 1
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
      incr index
    }
  }
}

# moves a macro along x until its pins lie midway between two tracks of the
# vertical layer above them. A via that lands right on such a pin reaches past
# it towards the macro's obstruction and breaks the spacing rule.
proc centre_pins_between_tracks {inst layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [lrange [$grid getGridX] 0 1] first second
  set pitch [expr {$second - $first}]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      dict set xs [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  if {[dict size $xs] != 1} {
    error "[$inst getName] has its pins at [dict size $xs] places along x"
  }
  set centre [lindex [dict keys $xs] 0]
  set phase [expr {($centre - $first) % $pitch}]
  set shift [expr {$pitch / 2 - $phase}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
}

# registers that ports reach with no register between, inputs forward and
# outputs back
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        dict set insts [$inst getName] $inst
      }
    }
  }
  dict values $insts
}

proc fence_insts {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# buffers on the ports of a fence's registers join it
proc fence_port_buffers {name patterns} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern $port}] 1] < 0} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      $group addInst [$iterm getInst]
      incr count
    }
  }
  return $count
}
