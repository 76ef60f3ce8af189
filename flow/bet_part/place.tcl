source flow/bet_part/setup.tcl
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

# scan order
# a first placement gives the flop locations that the chains follow
global_placement -density $place_density
scan_stitch_chains $scan_chains clk $scan_out_buffer
check_scan_stitched

# timing-driven placement
buffer_ports -buffer_cell $port_buffer
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

check_macros
check_supplies {VDD VSS}
check_constrained

# slow corner timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

# the free scan enable can hide the worst path that a register starts
report_checks -path_delay max -from [all_registers -clock_pins] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_cell_counts

save_stage $build_dir/3_place
write_verilog $build_dir/3_place.v
