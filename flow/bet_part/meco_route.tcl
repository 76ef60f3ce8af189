source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/metal/spare.tcl
source flow/metal/patch.tcl
set_thread_count $thread_count

# updated kit
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set meco_dir build/${design}_meco
set reports $meco_dir/reports
file mkdir $reports

read_corner_views $timing_corners $slow_libs $macro_libs
read_db $meco_dir/5_1_patch.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# held wires
# the router moves neighbours of the nets it routes, so in this session
# every other net is special metal; only the changed nets' wiring is kept,
# and the final step lays it onto the patched database
set changed [present_nets [read_lines $meco_dir/patch_nets.txt]]
foreach name $changed {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "held as special nets: [hold_as_special $changed]"

# every touched pin keeps the base's V1 via, which goes into the wiring of
# the pin's new net before the route, so M1 and V1 stay as they were
set vias [read_pin_vias $meco_dir/pin_vias.txt]
puts "base V1 vias laid into [draw_pin_vias $vias] changed nets"
set blockages [block_pin_access $vias]
puts "V1 blockages round the touched pins: [llength $blockages]"
set cells_before [inst_signature]

# changed nets from M2 up
# the held nets leave little room round busy spare groups, so the global
# route may end with overflow there, which the detailed route resolves or
# reports as markers
global_route -allow_congestion -verbose
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]
detailed_route {*}$route_options -output_drc $reports/5_route.drc.rpt
set pass 1
while {[route_markers $reports/5_route.drc.rpt] && $pass < $route_passes} {
  detailed_route {*}$route_options -output_drc $reports/5_route.drc.rpt
  incr pass
}
set markers [route_markers $reports/5_route.drc.rpt]
puts "router markers: $markers after $pass passes"
if {$markers} {
  set avoid [spares_at_markers $reports/5_route.drc.rpt $meco_dir/patch_map.txt]
  if {[llength $avoid]} {
    write_lines $meco_dir/avoid_spares.txt [concat [read_avoided $meco_dir/avoid_spares.txt] $avoid]
    puts "route: mapping again without [join $avoid]"
  }
  error "$markers router markers are left"
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
lassign [compare_pin_vias $vias $changed] gone new
if {[llength $gone] || [llength $new]} {
  error "the route moved V1: gone at [lrange $gone 0 4], new at [lrange $new 0 4]"
}
if {[inst_signature] ne $cells_before} {
  error "routing added, moved or swapped cells"
}
report_wire_lengths $changed $meco_dir/patch_wires.txt

write_def $meco_dir/5_route_held.def
splice_nets $meco_dir/5_1_patch.def $meco_dir/5_route_held.def $changed $meco_dir/5_route.def
