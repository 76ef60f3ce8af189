source flow/bet_part/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# straps and rails hide the cells
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
