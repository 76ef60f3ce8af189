source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/metal/patch.tcl
set_thread_count $thread_count

# updated kit
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set rcx_rules $kit_dir/rcx_patterns.rules
set meco_dir build/${design}_meco
set reports $meco_dir/reports

read_corner_views $timing_corners $slow_libs $macro_libs
read_physical_views $tech_lef [concat $cell_lefs $macro_lefs]
read_def $meco_dir/5_route.def
set ::clock_tree_built 1
read_constraints $flow_sdc
source $kit_dir/setRC.tcl
set changed [present_nets [read_lines $meco_dir/patch_nets.txt]]

# router's own check of the spliced wires
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
puts "router markers: [route_markers $reports/6_final_drc.rpt]"
puts "antenna violations: [check_antennas -report_file $reports/6_final.antenna.rpt]"

# database, netlist and layout
save_stage $meco_dir/6_final
write_verilog -remove_cells [concat $tapcell_master $filler_cells] $meco_dir/6_final.v
exec klayout -b -r flow/lib/stream_gds.py -rd def_file=$meco_dir/6_final.def -rd gds_file=$meco_dir/6_final.gds \
  -rd lyt=$layer_map -rd lefs=[concat $tech_lef $cell_lefs $macro_lefs] -rd cells=$cell_gds \
  -rd empty=$empty_cells >@ stdout 2>@ stderr

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $meco_dir/6_final.spef
read_spef $meco_dir/6_final.spef
puts "metal-only layout"
report_corner_slacks $timing_corners
report_wire_lengths $changed $meco_dir/patch_wires.txt
lassign [clock_sinks] flops macros
report_clock_sinks $timing_corners [macro_clock_drivers]
report_clock_pin_slew $macros typical
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_counts
