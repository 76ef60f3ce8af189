# the updated kit's copy of each Liberty file, under the same name
proc updated_libs {libs kit_dir} {
  set copies {}
  foreach lib $libs {
    set copy $kit_dir/lib/NLDM/[file tail $lib]
    if {![file exists $copy]} {
      error "the updated kit has no copy of [file tail $lib]"
    }
    lappend copies $copy
  }
  return $copies
}

proc read_banned_cells {path} {
  set channel [open $path]
  set names [regexp -all -inline {\S+} [read $channel]]
  close $channel
  if {![llength $names]} {
    error "$path lists no banned cells"
  }
  return $names
}

proc banned_instances {banned} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      lappend found $inst
    }
  }
  return $found
}

# the same cell in another flavour has the same footprint and pins, so the
# swap needs no placement and no routing
proc allowed_twin {master banned flavours} {
  set db [ord::get_db]
  regexp {^(.*_ASAP7_75t_)[A-Z]+$} [$master getName] -> stem
  foreach flavour $flavours {
    set twin [$db findMaster $stem$flavour]
    if {$twin ne "NULL" && [$twin getName] ni $banned && [$twin getWidth] == [$master getWidth]} {
      return $twin
    }
  }
  return NULL
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# an AOI221 is an AO22 into a NOR2 with C; both new cells take the old
# cell's place and are legalized beside it
proc split_aoi221 {inst ao22_master nor2_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {A1 A2 B1 B2 C Y} {
    dict set nets $pin [net_of $inst $pin]
  }

  set ao22 [odb::dbInst_create $block [$db findMaster $ao22_master] eco_banned_${name}_ao22]
  set nor2 [odb::dbInst_create $block [$db findMaster $nor2_master] eco_banned_${name}_nor2]
  set middle [odb::dbNet_create $block eco_banned_${name}_and_or]
  odb::dbInst_destroy $inst

  foreach pin {A1 A2 B1 B2} {
    [$ao22 findITerm $pin] connect [dict get $nets $pin]
  }
  [$ao22 findITerm Y] connect $middle
  [$nor2 findITerm A] connect $middle
  [$nor2 findITerm B] connect [dict get $nets C]
  [$nor2 findITerm Y] connect [dict get $nets Y]
  foreach cell [list $ao22 $nor2] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  return [list $ao22 $nor2]
}

# every placed cell keeps its place while the new and resized ones are legalized
proc legalize_changed {frozen_places} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $frozen_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $frozen_places [$inst getName]] x y orient master
      if {[[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

# signal nets with a pin on a cell that is new, moved or of another size
proc touched_nets {frozen_places} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[dict exists $frozen_places $name]} {
      lassign [dict get $frozen_places $name] x y orient frozen_master
      set same_place [expr {[list $x $y] eq [$inst getLocation] && $orient eq [$inst getOrient]}]
      set same_footprint [expr {[[[ord::get_db] findMaster $frozen_master] getWidth] == [$master getWidth]}]
      if {$same_place && $same_footprint} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc report_changes {frozen_places} {
  set added 0
  set resized 0
  set moved 0
  set now {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {![dict exists $frozen_places $name]} {
      incr added
      continue
    }
    lassign [dict get $frozen_places $name] x y orient master
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $frozen_places] {
    if {![dict exists $now $name] && ![string match FILLER* [lindex [dict get $frozen_places $name] 3]]} {
      incr removed
    }
  }
  puts "eco changes: $added added, $removed removed, $resized resized, $moved moved"
}

proc worst_hold_slack {corners} {
  set worst inf
  foreach corner $corners {
    set worst [expr {min($worst, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  return $worst
}

proc worst_setup_slack {corners} {
  set worst inf
  foreach corner $corners {
    set worst [expr {min($worst, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max])}]
  }
  return $worst
}
