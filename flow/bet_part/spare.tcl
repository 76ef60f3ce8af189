source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/metal/spare.tcl
set_thread_count $thread_count

# updated kit
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set rcx_rules $kit_dir/rcx_patterns.rules
set eco_dir build/${design}_eco
set spare_dir build/${design}_spare
file mkdir $spare_dir

read_corner_views $timing_corners $slow_libs $macro_libs
read_db $eco_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
source $kit_dir/setRC.tcl

# kit-update layout as routed
extract_parasitics -ext_model_file $rcx_rules
write_spef $spare_dir/eco.spef
read_spef $spare_dir/eco.spef
puts "kit-update layout"
report_corner_slacks $timing_corners

# spare grid
# a group every 15 um over the cell rows, and twice as many over the tiles
# that hold 80% of the update pipeline's and the tracker's registers
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_pitch [expr {15 * $dbu}]
set tiles [spare_tiles [row_extent] $spare_pitch]
set dense [unit_tiles $tiles {u_update u_tracker} 0.8]
set points [spare_points $tiles $dense]
puts "spare: [llength $tiles] tiles of [format %.1f [expr {double([lindex $tiles 0 2] - [lindex $tiles 0 0]) / $dbu}]] by\
  [format %.1f [expr {double([lindex $tiles 0 3] - [lindex $tiles 0 1]) / $dbu}]] um, [llength $dense] of them dense"

# placement blockages: hard over the banks, and soft over the rows kept at the
# channel mouths, which stay free for hold buffers into the banks
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# groups
set mix [read_spare_mix $spare_dir/spare_mix.txt]
set groups [place_spare_groups $points $mix $blocked clk $spare_pitch]
report_spare_groups $groups
write_spare_groups $groups $spare_dir/spare_groups.txt

global_connect
check_placement -verbose
save_stage $spare_dir/5_1_spare
