source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

# one corner a session, so the view keeps its own clock-to-output; the
# partitions are timed by their views of the same corner
set corner $::env(VIEW_CORNER)
set libs [corner_libs $slow_libs $corner]
switch $corner {
  slow {lappend libs {*}$macro_libs}
  typical {lappend libs {*}$macro_typical_libs}
  fast {lappend libs {*}$macro_fast_libs}
}
read_timing_views $libs
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $views_sdc
set_propagated_clock [all_clocks]
read_spef $views_spef

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
