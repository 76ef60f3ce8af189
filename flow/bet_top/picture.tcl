source flow/bet_top/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# straps and rails hide the cells, which are drawn only when a few pixels
# wide, so a part of the die can be named (x0 y0 x1 y1 in um)
set options [list -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(LAYOUT_AREA)]} {
  lappend options -area $::env(LAYOUT_AREA)
}
save_image {*}$options $::env(LAYOUT_PNG)
