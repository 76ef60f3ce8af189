proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# puts the cell on the site nearest to x y, in the orientation of its row
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set want_x [expr {round($x * $dbu) - $width / 2}]
  set want_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set dx [expr {max([$box xMin] - $want_x, $want_x + $width - [$box xMax], 0)}]
    set dy [expr {abs([$box yMin] - $want_y)}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set along [expr {min(max($want_x, [$box xMin]), [$box xMax] - $width)}]
  set along [expr {[$box xMin] + ($along - [$box xMin]) / $site * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $along [$box yMin]
  $inst setPlacementStatus PLACED
}
