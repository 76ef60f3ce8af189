source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

read_corner_views $timing_corners $slow_libs $macro_libs
read_db $build_dir/3_place.odb
read_constraints $flow_sdc
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# tree
set bank_clock_pins [macro_clock_pins]
detach_clock_pins $bank_clock_pins
clock_tree_synthesis -max_skew $tree_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts

# bank clock pins
# each gets its own driver at its channel mouth, beside the leaves of the bank
# registers, sized so that the pin's arrival matches theirs at the slow corner
set bank_drivers [hang_clock_pins $bank_clock_pins $bank_clock_driver $macro_halo]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
size_clock_drivers $bank_drivers $bank_clock_drivers slow
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
report_clock_sinks $timing_corners $bank_drivers

# timing repair at all corners
# the bank pins ask 50 ps of hold at every corner and sit behind a driver of
# their own, so they get a margin above the rest
set_clock_uncertainty -hold $bank_hold_uncertainty [lmap iterm $bank_clock_pins {sta::db_to_sta_pin $iterm}]
lassign [macro_input_repeaters [macros_by_name]] repeaters_before
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
lassign [macro_input_repeaters [macros_by_name]] repeaters nets
puts "hold buffers: [expr {$repeaters - $repeaters_before}] on $nets bank input nets"

# reports
estimate_parasitics -placement
report_clock_sinks $timing_corners $bank_drivers
report_clock_pin_slew [lmap iterm $bank_clock_pins {sta::db_to_sta_pin $iterm}] typical
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_counts

save_stage $build_dir/4_cts
