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
# the platform gives M8 and M9 no resistance, so they take the extraction
# rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set power_dir $build_dir/power
file mkdir $power_dir

# partitions
# each takes its own cells' power and a fixed figure for each register file
set file [open $::env(PARTITION_POWER)]
set partition_cells_mw [string trim [read $file]]
close $file
set partition_mw [expr {$partition_cells_mw + $partition_srams * $sram_mw}]
foreach inst [macros_by_name] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
}
report_power
puts [format "power: each partition %.1f mW, %.1f mW of cells and %d register files at %.1f mW" \
  $partition_mw $partition_cells_mw $partition_srams $sram_mw]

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
foreach inst [macros_by_name] {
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

# straps of one rail closer than half a bump pitch stand under one bump
set bumps {}
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  set columns {}
  foreach x [strap_centres $net M9] {
    if {[llength $columns] && $x - [lindex $columns end end] < $bump_pitch / 2} {
      lset columns end end+1 $x
    } else {
      lappend columns [list $x]
    }
  }
  set file [open $power_dir/$net.vsrc w]
  foreach straps $columns {
    set x [expr {([lindex $straps 0] + [lindex $straps end]) / 2}]
    foreach y $bump_rows {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_size $volts]
      lappend bumps [list $net $straps $y]
    }
  }
  close $file
}
puts "power: [llength $bumps] bumps in [llength $bump_rows] rows at y [join [lmap y $bump_rows {format %.1f $y}] { }]"

# the same bumps as sign-off's feed points, which it takes as squares of the
# strap's width, so each pad is a row of them along its strap, end to end
set offsets {}
set half_span [expr {($bump_size - $upper_strap_width) / 2}]
for {set offset [expr {-$half_span}]} {$offset <= $half_span + 1e-6} {set offset [expr {$offset + $upper_strap_width}]} {
  lappend offsets $offset
}
set file [open $power_dir/sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net straps y
    if {$bump_net ne $net} {
      continue
    }
    foreach x $straps {
      foreach offset $offsets {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file

# static drop on each rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $power_dir/$net.vsrc -voltage_file $power_dir/$net.voltage.csv
}
