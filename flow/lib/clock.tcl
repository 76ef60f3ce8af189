proc is_clock_input {iterm} {
  set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
  expr {$port ne "" && [get_property $port is_clock]}
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [macros_by_name] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [is_clock_input $iterm]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# the tree builder puts macros on a tree of their own, which clocks them far
# from their registers, so their clock pins leave the net until the tree stands
proc detach_clock_pins {iterms} {
  set nets {}
  foreach iterm $iterms {
    lappend nets [$iterm getNet]
    $iterm disconnect
  }
  return $nets
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# registers whose outputs reach the macro's data inputs through repeaters alone
proc macro_input_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[set driver [driver_iterm $net]] ne "NULL"} {
      set inst [$driver getInst]
      if {[is_repeater $inst]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        dict set registers $inst 1
      }
      break
    }
  }
  dict keys $registers
}

# repeaters between the macro's data inputs and the registers that drive them
proc macro_input_repeaters {macros} {
  set count 0
  set nets 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[is_clock_input $iterm]} {
        continue
      }
      set net [$iterm getNet]
      set found 0
      while {[set driver [driver_iterm $net]] ne "NULL" && [is_repeater [$driver getInst]]} {
        set inst [$driver getInst]
        if {![string match INV* [[$inst getMaster] getName]]} {
          incr found
        }
        set net [[$inst findITerm A] getNet]
      }
      incr count $found
      if {$found} {
        incr nets
      }
    }
  }
  list $count $nets
}

# gives each macro clock pin a driver of its own at the mouth of its pin
# channel, hung on the tree net that feeds the leaf of the registers that
# drive the macro, so that the pin sits one level deep like those registers
proc hang_clock_pins {iterms master gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach iterm $iterms {
    set macro [$iterm getInst]
    set leaves {}
    foreach register [macro_input_registers $macro] {
      set leaf [[driver_iterm [[$register findITerm CLK] getNet]] getInst]
      dict incr leaves $leaf
    }
    if {![dict size $leaves]} {
      error "no register drives [$macro getName]"
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
    set feed [[$leaf findITerm A] getNet]

    # the net's name differs from its driver's, as the SPEF reader needs
    set name "[$macro getName]_[[$iterm getMTerm] getName]"
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_driver]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$driver findITerm A] connect $feed
    [$driver findITerm Y] connect $net
    $iterm connect $net

    # below the macro's halo, on the side of the pin
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {$x - [[$driver getMaster] getWidth]}]
    }
    $driver setLocation $x [expr {[$macro_box yMin] - round($gap * $dbu) - [[$driver getMaster] getHeight]}]
    $driver setPlacementStatus PLACED
    lappend drivers [list $driver $iterm [macro_input_registers $macro]]
  }
  return $drivers
}

# each macro clock pin with its driver and the registers that feed the macro
proc macro_clock_drivers {} {
  lmap iterm [macro_clock_pins] {
    list [[driver_iterm [$iterm getNet]] getInst] $iterm [macro_input_registers [$iterm getInst]]
  }
}

# midway between the early and the late arrival of the rising edge
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_clock_pin {inst} {
  sta::db_to_sta_pin [$inst findITerm CLK]
}

# sizes each driver for the arrival that matches the mean of its macro's
# registers at the corner
proc size_clock_drivers {drivers masters corner} {
  foreach item $drivers {
    lassign $item driver iterm registers
    set target [mean [lmap register $registers {clock_arrival [register_clock_pin $register] $corner}]]
    set pin [sta::db_to_sta_pin $iterm]
    set best ""
    foreach master $masters {
      replace_cell [sta::db_inst_to_sta $driver] $master
      set gap [expr {abs([clock_arrival $pin $corner] - $target)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $master]
      }
    }
    replace_cell [sta::db_inst_to_sta $driver] [lindex $best 1]
  }
}

proc clock_sinks {} {
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend flops $pin
    }
  }
  list $flops [lmap iterm [macro_clock_pins] {sta::db_to_sta_pin $iterm}]
}

# insertion and skew of the flops and the macro clock pins, apart and
# together, and the macro pins against the registers that drive them
proc report_clock_sinks {corners drivers} {
  lassign [clock_sinks] flops macros
  foreach corner $corners {
    set arrivals {}
    foreach group {flops macros} {
      set times [lmap pin [set $group] {clock_arrival $pin $corner}]
      dict set arrivals $group $times
      puts [format "clock %s %s: %d pins, mean %.1f, %.1f to %.1f, skew %.1f ps" $corner $group [llength $times] \
        [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    set all [concat {*}[dict values $arrivals]]
    puts [format "clock %s all: skew %.1f ps" $corner [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    foreach item $drivers {
      lassign $item driver iterm registers
      set times [lmap register $registers {clock_arrival [register_clock_pin $register] $corner}]
      set pin [sta::db_to_sta_pin $iterm]
      puts [format "clock %s %s: %.1f ps, its %d registers %.1f to %.1f (mean %.1f), by %s" $corner \
        [get_full_name $pin] [clock_arrival $pin $corner] [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] [[$driver getMaster] getName]]
    }
  }
}

proc report_clock_pin_slew {pins corner} {
  set worst {0 {}}
  foreach pin $pins {
    with_output_to_variable text {report_slews -scenes $corner $pin}
    set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    set slew [tcl::mathfunc::max {*}$slews]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  puts [format "clock slew %s: %.1f ps at %s" $corner {*}$worst]
  lindex $worst 0
}
