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
set spare_dir build/${design}_spare

read_corner_views $timing_corners $slow_libs $macro_libs
read_db $spare_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
source $kit_dir/setRC.tcl

# database, netlist and layout
save_stage $spare_dir/6_final
write_verilog -remove_cells [concat $tapcell_master $filler_cells] $spare_dir/6_final.v
exec klayout -b -r flow/lib/stream_gds.py -rd def_file=$spare_dir/6_final.def -rd gds_file=$spare_dir/6_final.gds \
  -rd lyt=$layer_map -rd lefs=[concat $tech_lef $cell_lefs $macro_lefs] -rd cells=$cell_gds \
  -rd empty=$empty_cells >@ stdout 2>@ stderr

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $spare_dir/6_final.spef
read_spef $spare_dir/6_final.spef
report_corner_slacks $timing_corners
lassign [clock_sinks] flops macros
report_clock_sinks $timing_corners [macro_clock_drivers]
report_clock_pin_slew $macros typical
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_counts
