source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

# one corner a session, since with several loaded every view would take the
# slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_timing_views [concat [corner_libs $slow_libs $corner] $macro_libs]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $views_sdc
read_spef $views_spef

set view_dir $build_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
