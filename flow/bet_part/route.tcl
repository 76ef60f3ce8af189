source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

read_corner_views $timing_corners $slow_libs $macro_libs
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set bank_clock_pins [lmap iterm [macro_clock_pins] {sta::db_to_sta_pin $iterm}]
set_clock_uncertainty -hold $bank_hold_uncertainty $bank_clock_pins
source $rc_script
set_extraction_rules_file $rcx_rules
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# global route
# a report after every round that ends with overflow, each split between the
# channel mouths, the bank row and the rest
file delete {*}[glob -nocomplain $reports/5_route.congestion*.rpt]
global_route -verbose -congestion_report_file $reports/5_route.congestion.rpt -congestion_report_iter_step 1
foreach report [lsort -dictionary [glob -nocomplain $reports/5_route.congestion*.rpt]] {
  report_overflow $report
}

# timing repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# detailed route
# M7 and above stay free for the top's wiring and grid
set route_layers [list -top_routing_layer $top_routing_layer]
if {[info exists route_bottom_layer]} {
  lappend route_layers -bottom_routing_layer $route_bottom_layer
}
detailed_route {*}$route_layers -output_drc $reports/5_route.drc.rpt

# a wire into a bank pin that sits beside one of the bank's supply bars can
# end on the bar, and a second pass from the routed design leads it into the
# pin instead
set pass 1
while {[route_markers $reports/5_route.drc.rpt] && $pass < $route_passes} {
  detailed_route {*}$route_layers -output_drc $reports/5_route.drc.rpt
  incr pass
}
puts "router markers: [route_markers $reports/5_route.drc.rpt] after $pass passes"

# antennas
# the kit's technology LEF states no antenna rules, so this finds nothing on
# ASAP7, and is kept for a kit that states them
puts "antenna violations: [check_antennas -report_file $reports/5_route.antenna.rpt]"

# fill
filler_placement $filler_cells
global_connect
check_placement

save_stage $build_dir/5_route
