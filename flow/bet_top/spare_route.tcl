source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/metal/spare.tcl
source tools/layout_hooks.tcl
set_thread_count $thread_count

# updated kit, and the partition's views from its spare layout
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set fast_libs [updated_libs $fast_libs $kit_dir]
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set rcx_rules $kit_dir/rcx_patterns.rules
set partition_views build/${partition}_spare/views
set spare_dir build/${design}_spare
set reports $spare_dir/reports
file mkdir $reports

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
read_db $spare_dir/5_1_spare.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set timing_corners {slow typical fast}

# every signal net again from M2, so that a later change reaches any pin
# through V1 without an M1 wire; the clock tree keeps its wires but for the
# leaves that took a spare flop and the nets that ran along M1
set block [ord::get_db_block]
global_route -start_incremental
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr signal_nets
  }
}
set leaves [spare_clock_nets]
set along_m1 {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && $net ni $leaves && [has_wire_on $net M1]} {
    lappend along_m1 $net
  }
}
foreach net [concat $leaves $along_m1] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spare route: $signal_nets signal nets, [llength $leaves] clock leaves with a spare flop and\
  [llength $along_m1] other clock nets with wire along M1"
global_route -end_incremental -verbose

set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
set drc_report $reports/5_route_drc.rpt
detailed_route {*}$route_layers -output_drc $drc_report
if {[route_markers $drc_report]} {
  detailed_route {*}$route_layers -output_drc $drc_report
}
puts "route: [route_markers $drc_report] markers"
check_routed_wires

# fill
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $spare_dir/5_route.spef
read_spef $spare_dir/5_route.spef
puts "spare layout, routed from M2"
report_corner_slacks $timing_corners

save_stage $spare_dir/5_route
