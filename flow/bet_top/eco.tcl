source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

# updated kit, and the partition's views from its own ECO
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set fast_libs [updated_libs $fast_libs $kit_dir]
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules
set banned [read_banned_cells $kit_dir/banned_cells.txt]
set partition_views build/${partition}_eco/views
set eco_dir build/${design}_eco
set reports $eco_dir/reports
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
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use [concat $dont_use $banned]
set_routing_layers -signal $signal_layers -clock $clock_layers
set frozen_places [cell_places]
set timing_corners {slow typical fast}

# frozen layout under the updated kit
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/frozen.spef
read_spef $eco_dir/frozen.spef
puts "frozen layout, updated kit"
report_corner_slacks $timing_corners
foreach corner $timing_corners {
  report_clock_latency -clock clk -scene $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# banned cells
# no allowed cell has the AOI221's function, so it becomes an AO22 and a NOR2
set replaced {}
foreach inst [banned_instances $banned] {
  set master [[$inst getMaster] getName]
  if {![string match AOI221* $master]} {
    error "[$inst getName]: no replacement for $master"
  }
  puts "banned: [$inst getName] $master -> AO22x1 and NOR2x1"
  lappend replaced {*}[split_aoi221 $inst AO22x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R]
}
puts "banned: [llength $replaced] cells added, [llength [banned_instances $banned]] banned left"

# repair
# the frozen parasitics stay on every net that the swap left alone, and only
# a miss is mended, since a repair on estimates resizes far more than it must
remove_fillers
global_route -start_incremental
report_corner_slacks $timing_corners
if {[worst_setup_slack {slow}] < 0} {
  repair_timing -setup
}
if {[worst_hold_slack $timing_corners] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
legalize_changed $frozen_places
report_changes $frozen_places

# reroute the nets of new, moved and resized cells
set nets [touched_nets $frozen_places]
puts "eco route: [llength $nets] nets"
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
if {[llength $nets]} {
  detailed_route -output_drc $reports/eco_route.drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
  puts "router markers: [route_markers $reports/eco_route.drc.rpt]"
}

# fill
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}
save_stage $eco_dir/5_route
