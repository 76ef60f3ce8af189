source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

read_timing_views [concat $slow_libs $macro_libs]
read_db $build_dir/2_floorplan.odb
read_constraints $flow_sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# the test controls are held by case analysis, which buffer_ports passes over
buffer_ports -buffer_cell $port_buffer
foreach name {scan_en test_mode} {
  insert_buffer -net $name -buffer_cell $port_buffer -buffer_name ${name}_port_buffer
}

# timing-driven placement and electrical repair
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair, then slews again, since legalizing moves its new cells
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement
global_connect

check_macros
check_supplies {VDD VSS}
check_constrained

# slow corner timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage $build_dir/3_place
write_verilog $build_dir/3_place.v
