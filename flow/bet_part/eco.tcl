source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

# updated kit
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules
set banned [read_banned_cells $kit_dir/banned_cells.txt]
set eco_dir build/${design}_eco
set reports $eco_dir/reports
file mkdir $reports

read_corner_views $timing_corners $slow_libs $macro_libs
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set bank_clock_pins [lmap iterm [macro_clock_pins] {sta::db_to_sta_pin $iterm}]
set_clock_uncertainty -hold $bank_hold_uncertainty $bank_clock_pins
source $rc_script
set_dont_use [concat $dont_use $banned]
set_routing_layers -signal $signal_layers -clock $clock_layers
set frozen_places [cell_places]

# frozen layout under the updated kit
# the timer takes extracted wires only through a written and read SPEF
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/frozen.spef
read_spef $eco_dir/frozen.spef
puts "frozen layout, updated kit"
report_corner_slacks $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# banned cells
# each takes its LVT or RVT twin, whose footprint and pins are the same
set swapped {}
foreach inst [banned_instances $banned] {
  set master [$inst getMaster]
  set twin [allowed_twin $master $banned {L R}]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no allowed cell of the same footprint for [$master getName]"
  }
  puts "banned: [$inst getName] [$master getName] -> [$twin getName]"
  $inst swapMaster $twin
  lappend swapped [$inst getName]
}
puts "banned: [llength $swapped] instances replaced, [llength [banned_instances $banned]] left"
report_corner_slacks $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair
# only what still misses is mended, and only new or resized cells move
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# the hold repair also pads ends that meet hold narrowly, which the frozen
# layout already holds to the margin, so it runs only on a miss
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
  detailed_route -top_routing_layer $top_routing_layer -output_drc $reports/eco_route.drc.rpt
  puts "router markers: [route_markers $reports/eco_route.drc.rpt]"
}

# fill
filler_placement $filler_cells
global_connect
check_placement
save_stage $eco_dir/5_route
