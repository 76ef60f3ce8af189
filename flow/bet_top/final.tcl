source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source tools/layout_hooks.tcl
set_thread_count $thread_count

define_corners slow typical fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _TT_} $slow_libs] $macro_typical_libs] {
  read_liberty -corner typical $lib
}
foreach lib [concat $fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_db $build_dir/5_2_reset.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use

# hold on a fresh extraction of the saved routes
# the repair of the routing stage read some shift paths between leaves up to
# 16 ps better in its own session than a new one does, so they are mended and
# routed again here
extract_parasitics -ext_model_file $rcx_rules
repair_timing -hold -hold_margin $hold_margin
detailed_placement
detailed_route -output_drc $build_dir/reports/6_final_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
check_routed_wires

# fill
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}

# router's own check of the final wires
detailed_route -check_only -output_drc $build_dir/reports/6_final_drc.rpt

save_stage $build_dir/6_final
write_verilog -remove_cells [concat TAPCELL* $fill_cells] $build_dir/6_final.v

# layout, with the partition's own once its flow has streamed it
set blocks {}
set empty_cells {fakeregfile_.*}
if {[file exists $partition_gds]} {
  lappend blocks $partition_gds
} else {
  puts "gds: the partition has no layout yet, so it stays an empty cell in the top's"
  append empty_cells "|$partition"
}
exec klayout -b -r flow/lib/stream_gds.py -rd def_file=$build_dir/6_final.def -rd gds_file=$build_dir/6_final.gds \
  -rd lyt=$layer_map -rd lefs=[concat $tech_lef $cell_lefs $macro_lefs] -rd cells=$cell_gds \
  -rd blocks=$blocks -rd empty=$empty_cells >@ stdout 2>@ stderr

# extracted timing at every corner
# the kit has one set of extraction rules, so one file serves all corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
foreach corner {slow typical fast} {
  puts "corner $corner"
  report_checks -path_delay max -scene $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scene $corner -format full_clock_expanded -digits 1
  report_clock_latency -clock clk -scene $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_counts
