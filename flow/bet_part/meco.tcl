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
set spare_dir build/${design}_spare
set meco_dir build/${design}_meco
file mkdir $meco_dir

read_corner_views $timing_corners $slow_libs $macro_libs
read_db $spare_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
source $kit_dir/setRC.tcl
read_spef $spare_dir/6_final.spef
puts "spare layout"
report_corner_slacks $timing_corners

# slack of the changed paths
# a spare's output wire costs some 10 to 20 ps for each 15 um at the slow
# corner, so a net with less than 60 ps of setup slack, or with four new
# loads or more, is read through a spare buffer of its own
lassign [read_gate_file eco/$design.gates] cells moves flops
set net_slacks [read_net_slacks $cells slow]
set guarded [guard_critical_reads cells $net_slacks 60]
set slacks [cell_slacks $cells $moves $net_slacks [move_slacks $moves slow]]

# spares nearest the pins of each cell, the least slack first, among those
# whose pins the held M2 wires leave reachable; spares at which the route of
# an earlier mapping left markers are left out, with those whose output got
# no via in the spare base
set links [patch_links $cells $moves $flops]
set avoided [concat [read_avoided $meco_dir/avoid_spares.txt] [read_lines $spare_dir/spares_without_via.txt]]
set occupancy [m2_occupancy]
set mapped [map_patch_cells $cells $links $occupancy $slacks $avoided]

# moves and swaps of spares that shorten the patch's worst path, by an
# estimate from the wires' spans
set patch [patch_model $cells $moves $flops [patch_path_ends $cells $moves $flops]]
set mapped [refine_mapping $cells $mapped $patch $links $occupancy $avoided]
report_mapping $cells $links $mapped $meco_dir/patch_map.txt

# connections
set changed [apply_patch $cells $moves $flops $mapped]
write_lines $meco_dir/patch_nets.txt $changed

# the base's V1 vias on the touched pins, which the route must land on, and
# the nets of the used spare outputs, which have no pin left
set vias [pin_vias $changed]
write_pin_vias $meco_dir/pin_vias.txt $vias
set removed [remove_empty_nets $changed]
puts "patch: [llength $vias] V1 vias of the base on the pins of the changed nets, [llength $removed] empty nets removed"
puts "patch: [llength $cells] spare cells, [llength $guarded] of them buffers on read nets,\
  [llength $moves] moved pins, [llength $flops] spare flops, [llength $changed] changed nets"
save_stage $meco_dir/5_1_patch
