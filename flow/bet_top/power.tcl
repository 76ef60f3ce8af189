source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

# the drop is judged at the typical corner
foreach lib [concat [string map {_SS_ _TT_} $slow_libs] $macro_typical_libs] {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_constraints $func_sdc
source $rc_script
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set power_dir $build_dir/power
if {[info exists ::env(POWER_DIR)]} {
  set power_dir $::env(POWER_DIR)
}
file mkdir $power_dir

# upper straps
# the platform gives M8 and M9 no resistance, so they take the 0.401 ohm per
# square that sign-off gives them and M7, which the analysis scales by the
# drawn width of each strap
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}

# partitions
# each takes its own cells' power and a fixed figure for each register file,
# or, where PARTITION_SIGNOFF_POWER names a file, the whole power that its
# own sign-off run counts
set partitions [macros_by_name]
if {![llength $partitions]} {
  error "no partition placed in $::env(POWER_DB)"
}
if {[info exists ::env(PARTITION_SIGNOFF_POWER)]} {
  set file [open $::env(PARTITION_SIGNOFF_POWER)]
  set partition_mw [string trim [read $file]]
  close $file
  if {![string is double -strict $partition_mw] || $partition_mw <= 0} {
    error "no partition power in $::env(PARTITION_SIGNOFF_POWER)"
  }
  report_power
  puts [format "power: each partition %.2f mW, from its sign-off run" $partition_mw]
} else {
  set file [open $::env(PARTITION_POWER)]
  set partition_cells_mw [string trim [read $file]]
  close $file
  if {![string is double -strict $partition_cells_mw] || $partition_cells_mw <= 0} {
    error "no partition power in $::env(PARTITION_POWER)"
  }
  set partition_mw [expr {$partition_cells_mw + $partition_srams * $sram_mw}]
  report_power
  puts [format "power: each partition %.1f mW, %.1f mW of cells and %d register files at %.2f mW" \
    $partition_mw $partition_cells_mw $partition_srams $sram_mw]
}

# partition loads
# sign-off draws a partition's current from the middle of each of its supply
# pin shapes, where this analysis would spread it along them, so a load cell
# with pins at those middles is laid on each partition and takes its power
# (the analysis then warns that these pins hang on the partitions' pins alone)
set master [[lindex $partitions 0] getMaster]
set file [open $power_dir/partition_load.lef w]
puts $file "VERSION 5.8 ;"
puts $file "MACRO partition_load"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file [format "  SIZE %.4f BY %.4f ;" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supply_pins [$mterm getName]
  puts $file "  PIN [$mterm getName]"
  puts $file "    DIRECTION INOUT ;"
  puts $file "    USE [$mterm getSigType] ;"
  puts $file "    PORT"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set half [expr {min([$box getDX], [$box getDY]) / 2.0}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      puts $file "      LAYER [[$box getTechLayer] getName] ;"
      puts $file [format "        RECT %.4f %.4f %.4f %.4f ;" [expr {($x - $half) / $dbu}] [expr {($y - $half) / $dbu}] \
        [expr {($x + $half) / $dbu}] [expr {($y + $half) / $dbu}]]
    }
  }
  puts $file "    END"
  puts $file "  END [$mterm getName]"
}
puts $file "END partition_load"
puts $file "END LIBRARY"
close $file
if {[llength $supply_pins] < 2} {
  error "[$master getName] has [llength $supply_pins] supply pins"
}
read_lef -library $power_dir/partition_load.lef
set load_master [[ord::get_db] findMaster partition_load]
foreach inst $partitions {
  set load [odb::dbInst_create $block $load_master [$inst getName]_load]
  $load setOrient [$inst getOrient]
  $load setLocation {*}[$inst getLocation]
  $load setPlacementStatus FIRM
  foreach pin $supply_pins {
    [$load findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  set_pdnsim_inst_power -inst [$load getName] -power [expr {$partition_mw / 1000.0}]
}

# clock gates
# on a placed layout each gate drives its whole gated net alone, and the
# tree will share that net's switching power among its buffers, so a gate
# keeps only its internal and leakage power
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  with_output_to_variable text {report_power -instances $cell -digits 4}
  if {![regexp -line {^\s*([0-9.eE+-]+)\s+[0-9.eE+-]+\s+([0-9.eE+-]+)\s+[0-9.eE+-]+\s+\S+$} $text -> internal leakage]} {
    error "no power reported for [get_full_name $cell]"
  }
  set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$internal + $leakage}]
}

# bank strips
# the register files stand along each partition's far edge, so their band is
# read from the partition's own layout and mapped into both rows
set file [open $::env(PARTITION_DEF)]
set partition_def [read $file]
close $file
regexp {UNITS DISTANCE MICRONS (\d+)} $partition_def -> partition_dbu
set bank_y {}
foreach {line y} [regexp -all -inline -line {fakeregfile_\w+ \+ \w+ \( \d+ (\d+) \)} $partition_def] {
  lappend bank_y [expr {double($y) / $partition_dbu}]
}
set file [open $platform_dir/lef/fakeregfile_128x64.lef]
regexp {SIZE [0-9.]+ BY ([0-9.]+)} [read $file] -> bank_height
close $file
set bank_centre [expr {([tcl::mathfunc::min {*}$bank_y] + [tcl::mathfunc::max {*}$bank_y] + $bank_height) / 2}]
set strip_rows {}
foreach inst $partitions {
  set box [$inst getBBox]
  set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  if {[$inst getOrient] eq "MX"} {
    lappend strip_rows [expr {$bottom + $height - $bank_centre}]
  } else {
    lappend strip_rows [expr {$bottom + $bank_centre}]
  }
}
set strip_rows [lsort -real -unique $strip_rows]

# bumps
# rows run from the south bank strip to the north one, no further apart than
# the bump pitch; along each row the rails alternate, each rail's bumps a
# bump pitch apart on its own M9 straps
set low [lindex $strip_rows 0]
set high [lindex $strip_rows end]
set intervals [expr {int(ceil(($high - $low) / $bump_pitch - 1e-6))}]
set bump_rows {}
for {set row 0} {$row <= $intervals} {incr row} {
  lappend bump_rows [expr {$low + ($high - $low) * $row / $intervals}]
}

proc strap_centres {net_name layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  lsort -real -unique $centres
}

# feed points
# straps of one rail closer than half a bump pitch stand under one bump, and
# the bump feeds them as sign-off does, through squares of the strap's width
# laid end to end along each of them
if {![info exists ::env(FEED_POINTS)]} {
  set offsets {}
  set half_span [expr {($bump_size - $upper_strap_width) / 2}]
  for {set offset [expr {-$half_span}]} {$offset <= $half_span + 1e-6} {set offset [expr {$offset + $upper_strap_width}]} {
    lappend offsets $offset
  }
  set bump_count 0
  set file [open $power_dir/sources.toml w]
  foreach net {VDD VSS} volts [list $supply_volts 0.0] {
    set columns {}
    foreach x [strap_centres $net M9] {
      if {[llength $columns] && $x - [lindex $columns end end] < $bump_pitch / 2} {
        lset columns end end+1 $x
      } else {
        lappend columns [list $x]
      }
    }
    if {![llength $columns]} {
      error "no M9 straps on $net"
    }
    set points {}
    set sources [open $power_dir/$net.vsrc w]
    foreach straps $columns {
      foreach y $bump_rows {
        incr bump_count
        foreach x $straps {
          foreach offset $offsets {
            puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x [expr {$y + $offset}] $upper_strap_width $volts]
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
          }
        }
      }
    }
    close $sources
    puts $file "sources.$net = \[[join $points {, }]\]"
  }
  close $file
  puts "power: $bump_count bumps in [llength $bump_rows] rows at y [join [lmap y $bump_rows {format %.1f $y}] { }]"
} else {
  # a bump map's own feed points, as sign-off reads them
  set points {VDD {} VSS {}}
  set net ""
  set file [open $::env(FEED_POINTS)]
  while {[gets $file line] >= 0} {
    regexp {^sources\.(\w+)\s*=} $line -> net
    foreach {match x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line] {
      dict lappend points $net [list $x $y]
    }
  }
  close $file
  foreach net {VDD VSS} volts [list $supply_volts 0.0] {
    if {![llength [dict get $points $net]]} {
      error "no $net feed points in $::env(FEED_POINTS)"
    }
    set straps [strap_centres $net M9]
    set sources [open $power_dir/$net.vsrc w]
    foreach point [dict get $points $net] {
      lassign $point x y
      set on_strap 0
      foreach strap $straps {
        if {abs($strap - $x) <= $upper_strap_width / 2} {
          set on_strap 1
        }
      }
      if {!$on_strap} {
        error "$net feed point ($x, $y) of $::env(FEED_POINTS) is on no M9 strap of $net"
      }
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $upper_strap_width $volts]
    }
    close $sources
  }
  puts "power: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points from $::env(FEED_POINTS)"
}

# static drop on each rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $power_dir/$net.vsrc -voltage_file $power_dir/$net.voltage.csv
}

# worst pin of each rail
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  set file [open $power_dir/$net.voltage.csv]
  gets $file
  set worst -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y pin_volts
    set drop [expr {abs($volts - $pin_volts)}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst ($x, $y)"
    }
  }
  close $file
  if {$worst < 0} {
    error "no pin voltages in $power_dir/$net.voltage.csv"
  }
  puts [format "power: %s drop %.2f mV, %.3f%% of %.2f V, worst at %s" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply_volts}] $supply_volts $place]
}
