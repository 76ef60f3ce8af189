source flow/bet_part/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the close view takes the mouth of the second pin channel from the west,
# with the clock pins of both its banks and the rows kept for hold buffers
set area {}
if {[info exists ::env(LAYOUT_MOUTH)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set banks [lmap item [lsort -integer -index 0 $banks] {lindex $item 1}]
  set west [[lindex $banks 2] getBBox]
  set east [[lindex $banks 3] getBBox]
  set area [list -area [list [expr {double([$west xMax]) / $dbu - 5}] [expr {double([$west yMin]) / $dbu - 8}] \
    [expr {double([$east xMin]) / $dbu + 5}] [expr {double([$west yMin]) / $dbu + 5}]]]
}

# straps and rails hide the cells
save_image -width 1400 {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
