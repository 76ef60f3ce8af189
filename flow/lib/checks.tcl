proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "the constraints leave paths unchecked"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    foreach other [lrange $macros $first+1 end] {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
          [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "[[lindex $macros $first] getName] overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro faults"
  }
  return [llength $macros]
}

proc check_scan_stitched {} {
  set open {}
  foreach inst [scan_flops] {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      lappend open [$inst getName]
    }
  }
  if {[llength $open]} {
    error "[llength $open] scan flops are in no chain, such as [lindex $open 0]"
  }
}

proc check_supplies {nets} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins are unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

# cells as placed, without taps, fill or decap, and the share of each threshold flavour
proc report_cell_counts {} {
  set cells 0
  set macros 0
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    regexp {_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
  set shares [lmap {flavour count} $flavours {format "%s %.1f%%" $flavour [expr {100.0 * $count / $cells}]}]
  puts "cells: $cells standard cells and $macros macros ([join $shares {, }])"
}

proc report_corner_slacks {corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "slack %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner {*}$figures]
  }
}
