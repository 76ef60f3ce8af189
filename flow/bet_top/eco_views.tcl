source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

# updated kit, and the partition's views from the same level (the ECO, or
# a level built on it such as the spare base)
set level eco
if {[info exists ::env(VIEW_LEVEL)]} {
  set level $::env(VIEW_LEVEL)
}
set kit_dir build/kit_update
set partition_views build/${partition}_$level/views
set eco_dir build/${design}_$level

# one corner a session, so the view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
set libs [updated_libs [corner_libs $slow_libs $corner] $kit_dir]
lappend libs $partition_views/$partition.$corner.lib
read_timing_views $libs
read_db $eco_dir/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/$design.views.sdc
set_propagated_clock [all_clocks]
read_spef $eco_dir/6_final.spef

set view_dir $eco_dir/views
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
