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

# spare pins
# outputs get their via here, and every spare pin can be entered only at
# its own point while the router is at work, since the router also moves a
# drawn via that stands in its way
set spare_points [spare_pin_points]
set output_vias [draw_output_vias $spare_points]
set inputs [lmap item $spare_points {expr {[lindex $item 4] ? [continue] : $item}}]
set outputs [lmap item $spare_points {expr {[lindex $item 4] ? $item : [continue]}}]
set input_blockages [block_other_access $inputs]
set output_blockages [block_other_access $outputs]
puts "spare pins: [llength $spare_points], [dict size $output_vias] output vias drawn,\
  [llength $input_blockages] + [llength $output_blockages] V1 blockages"
global_route -end_incremental -verbose

set route_layers [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]
detailed_route {*}$route_layers -output_drc $reports/5_route.drc.rpt
set pass 1
while {[route_markers $reports/5_route.drc.rpt] && $pass < $route_passes} {
  detailed_route {*}$route_layers -output_drc $reports/5_route.drc.rpt
  incr pass
}
puts "router markers: [route_markers $reports/5_route.drc.rpt] after $pass passes"

# close vias of one net
# a pin moved to another track keeps its new point in the later rounds
set held [lmap item $spare_points {list [lindex $item 0] [lindex $item 1]}]
set spread_blockages {}
set round 0
set pairs [close_via_pairs]
while {[llength $pairs] && $round < 3} {
  puts "pins of one net with vias closer than 59 nm on one track: [llength $pairs] pairs"
  global_route -start_incremental
  lassign [spread_close_pairs $pairs $held] moved nets
  foreach item $moved {
    dict set spread_blockages [lrange $item 0 1] [block_other_access [list $item]]
  }
  lappend held {*}[lmap item $moved {list [lindex $item 0] [lindex $item 1]}]
  puts "  [llength $moved] pins moved to another track, [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route {*}$route_layers -output_drc $reports/5_route.drc.rpt
  puts "router markers: [route_markers $reports/5_route.drc.rpt] after spreading"
  set pairs [close_via_pairs]
  incr round
}

# a moved pin whose new point leaves a marker goes back to the router's choice
set round 0
while {[route_markers $reports/5_route.drc.rpt] && $round < 2} {
  set released [pins_at_markers $reports/5_route.drc.rpt [dict keys $spread_blockages]]
  if {![llength $released]} {
    break
  }
  global_route -start_incremental
  foreach pin $released {
    foreach blockage [dict get $spread_blockages $pin] {
      odb::dbObstruction_destroy $blockage
    }
    dict unset spread_blockages $pin
    set net [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_layers -output_drc $reports/5_route.drc.rpt
  puts "router markers: [route_markers $reports/5_route.drc.rpt] after [llength $released] moved pins were released"
  incr round
}
puts "pins of one net with vias closer than 59 nm on one track: [llength [close_via_pairs]] pairs left"

# lost output vias
# the inputs stay held while the router checks the vias drawn again
foreach blockage $output_blockages {
  odb::dbObstruction_destroy $blockage
}
set lost [lost_output_vias $spare_points]
set tried {}
set left {}
set round 0
while {[llength $lost] && $round < 3} {
  puts "spare outputs without their via after the route: [llength $lost]"
  set spare_points [redraw_output_vias $spare_points $lost tried left]
  detailed_route {*}$route_layers -output_drc $reports/5_route.drc.rpt
  puts "router markers: [route_markers $reports/5_route.drc.rpt] with the output vias drawn again"
  set lost [lost_output_vias $spare_points]
  incr round
}
puts "antenna violations: [check_antennas -report_file $reports/5_route.antenna.rpt]"
foreach blockage [concat $input_blockages {*}[dict values $spread_blockages]] {
  odb::dbObstruction_destroy $blockage
}
check_spare_vias $spare_points

# spares whose output has no via, which a metal-only change leaves unused
set channel [open $spare_dir/spares_without_via.txt w]
foreach item $left {
  puts $channel [lindex $item 0]
}
close $channel
puts "spare outputs left without a via: [llength $left][expr {[llength $left] ? ", [join [lmap item $left {lindex $item 0}]]" : ""}]"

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
