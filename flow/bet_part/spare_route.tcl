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
set reports $spare_dir/reports
file mkdir $reports

read_corner_views $timing_corners $slow_libs $macro_libs
read_db $spare_dir/5_1_spare.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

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

set route_layers [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]
detailed_route {*}$route_layers -output_drc $reports/5_route.drc.rpt
set pass 1
while {[route_markers $reports/5_route.drc.rpt] && $pass < $route_passes} {
  detailed_route {*}$route_layers -output_drc $reports/5_route.drc.rpt
  incr pass
}
puts "router markers: [route_markers $reports/5_route.drc.rpt] after $pass passes"
puts "antenna violations: [check_antennas -report_file $reports/5_route.antenna.rpt]"

# fill
filler_placement $filler_cells
global_connect
check_placement

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $spare_dir/5_route.spef
read_spef $spare_dir/5_route.spef
puts "spare layout, routed from M2"
report_corner_slacks $timing_corners

save_stage $spare_dir/5_route
