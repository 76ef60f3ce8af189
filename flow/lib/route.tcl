# overflow of a congestion report, split between the channel mouths (the soft
# blockages), the macro row and the rest of the core
proc report_overflow {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mouths {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend mouths [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  set row_bottom inf
  foreach macro [macros_by_name] {
    set row_bottom [expr {min($row_bottom, double([[$macro getBBox] yMin]) / $dbu)}]
  }

  set overflow {mouths 0 macros 0 core 0}
  set edges {mouths 0 macros 0 core 0}
  set text ""
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
  }
  foreach {-> tracks x0 y0 x1 y1} [regexp -all -inline \
      {congestion:(\d+)[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set region core
    if {$y >= $row_bottom} {
      set region macros
    }
    foreach mouth $mouths {
      lassign $mouth left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set region mouths
      }
    }
    dict incr overflow $region $tracks
    dict incr edges $region
  }
  foreach region {mouths macros core} {
    puts "overflow [file tail $report] $region: [dict get $overflow $region] tracks on [dict get $edges $region] gcells"
  }
}

proc route_markers {report} {
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}
