source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source tools/layout_hooks.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use

# global route
# the partitions route no higher than M6 and the top no higher than M7, so the
# report wires pass over the north row on M7
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
global_route -verbose -congestion_report_file $build_dir/reports/5_route_congestion.rpt
report_net_routing -violators

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup {*}$setup_repair
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

proc route_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# detailed route
# a call that leaves markers is followed by one more, which goes on from its wires
set drc_report $build_dir/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer M7
if {[route_markers $drc_report]} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer M7
}

# constraints again on the extracted wires, so that the port budgets count
# from the routed tree's mean arrival
extract_parasitics -ext_model_file $rcx_rules
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# repair on the extracted wires, routing the changes again; its own quick
# extraction read hold between the leaves some 15 ps better than the full
# one, so it extracts every net exactly here
repair_hold_on_routes $hold_margin $rcx_rules

# a round that the repair takes back can leave markers behind, which a last
# pass of the router clears
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer M7
puts "route: [route_markers $drc_report] markers"

# nets whose wires broke a rule of the layout deck at sign-off are routed
# again with no M1 wire, reaching their pins by vias from M2
if {[llength $reroute_nets]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "reroute: no routed net $name"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7
  puts "reroute: [llength $reroute_nets] nets, [route_markers $drc_report] markers"
}
check_routed_wires

save_stage $build_dir/5_route
