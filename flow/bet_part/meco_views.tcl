source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

# updated kit
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set meco_dir build/${design}_meco

# one corner a session, since with several loaded every view would take the
# slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_timing_views [concat [corner_libs $slow_libs $corner] $macro_libs]
read_db $meco_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $views_sdc
read_spef $meco_dir/6_final.spef

set view_dir $meco_dir/views
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
