source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/metal/patch.tcl
set_thread_count $thread_count

# updated kit, and the partition's views and layout from its metal-only
# layout; its abstract has the spare partition's pins and blockages
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set fast_libs [updated_libs $fast_libs $kit_dir]
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set rcx_rules $kit_dir/rcx_patterns.rules
set partition_views build/${partition}_meco/views
set partition_gds build/${partition}_meco/6_final.gds
set meco_dir build/${design}_meco
set reports $meco_dir/reports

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
read_physical_views $tech_lef [concat $cell_lefs $partition_views/$partition.lef]
read_def $meco_dir/5_route.def
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set changed [present_nets [read_lines $meco_dir/patch_nets.txt]]

# router's own check of the spliced wires
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
puts "router markers: [route_markers $reports/6_final_drc.rpt]"
puts "antenna violations: [check_antennas -report_file $reports/6_final.antenna.rpt]"

save_stage $meco_dir/6_final
write_verilog -remove_cells [concat TAPCELL* $fill_cells] $meco_dir/6_final.v
exec klayout -b -r flow/lib/stream_gds.py -rd def_file=$meco_dir/6_final.def -rd gds_file=$meco_dir/6_final.gds \
  -rd lyt=$layer_map -rd lefs=[concat $tech_lef $cell_lefs $partition_views/$partition.lef] -rd cells=$cell_gds \
  -rd blocks=$partition_gds -rd empty=fakeregfile_.* >@ stdout 2>@ stderr

# extracted timing at every corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $meco_dir/6_final.spef
read_spef $meco_dir/6_final.spef
puts "metal-only layout"
report_corner_slacks {slow typical fast}
report_wire_lengths $changed $meco_dir/patch_wires.txt
foreach corner {slow typical fast} {
  puts "corner $corner"
  report_checks -path_delay max -scene $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scene $corner -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_counts
