source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/metal/spare.tcl
set_thread_count $thread_count

# updated kit, and the partition's views from its spare layout
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set fast_libs [updated_libs $fast_libs $kit_dir]
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set rcx_rules $kit_dir/rcx_patterns.rules
set partition_views build/${partition}_spare/views
set eco_dir build/${design}_eco
set spare_dir build/${design}_spare
file mkdir $spare_dir

define_corners slow typical fast
foreach lib [concat $slow_libs $partition_views/$partition.slow.lib] {
  read_liberty -corner slow $lib
}
foreach lib [concat $typical_libs $partition_views/$partition.typical.lib] {
  read_liberty -corner typical $lib
}
foreach lib [concat $fast_libs $partition_views/$partition.fast.lib] {
  read_liberty -corner fast $lib
}
read_db $eco_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set timing_corners {slow typical fast}

# kit-update layout as routed, with the spare partition's views
extract_parasitics -ext_model_file $rcx_rules
write_spef $spare_dir/eco.spef
read_spef $spare_dir/eco.spef
puts "kit-update layout"
report_corner_slacks $timing_corners

# spare grid
# a group every 20 um along the spine and the west strip, found as the rows
# between the partition rows and the rows west of the partitions, and twice
# as many over the tiles that hold 80% of the register block's and the dump
# sequence's registers
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [macros_by_name]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set spine_bottom 0
set spine_top inf
set west_edge inf
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
  set west_edge [expr {min($west_edge, [$box xMin])}]
}
lassign [row_extent] row_left row_bottom row_right row_top
set areas [list \
  [row_extent [list $row_left $spine_bottom $row_right $spine_top]] \
  [row_extent [list $row_left $row_bottom $west_edge $spine_bottom]] \
  [row_extent [list $row_left $spine_top $west_edge $row_top]]]
set spare_pitch [expr {20 * $dbu}]
set tiles {}
foreach area $areas {
  lappend tiles {*}[spare_tiles $area $spare_pitch]
}
set dense [unit_tiles $tiles {u_regs u_dump} 0.8]
set points [spare_points $tiles $dense]
puts "spare: [llength $tiles] tiles, [llength $dense] of them dense"

# groups
# the west strip's soft blockage keeps the placer's logic out of the port
# buffers' rows, and the spares may stand there
set mix [read_spare_mix $spare_dir/spare_mix.txt]
set groups [place_spare_groups $points $mix {} clk $spare_pitch]
report_spare_groups $groups
write_spare_groups $groups $spare_dir/spare_groups.txt

global_connect
check_placement -verbose
save_stage $spare_dir/5_1_spare
