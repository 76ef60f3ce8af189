source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

read_timing_views [concat $slow_libs $macro_libs]
read_db $build_dir/2_floorplan.odb
read_constraints $flow_sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan order
# a first placement gives the flop locations that the chains follow
global_placement -density $place_density
scan_stitch_chains $core_chains clk $scan_out_buffer
scan_stitch_chains $apb_chains apb_pclk $scan_out_buffer
check_scan_stitched

# a chain that ended on a synchronizer's first stage would hand that stage's
# output to a port beside its second stage, so such a stage trades places with
# the flop before it
set block [ord::get_db_block]
foreach chain [concat $core_chains $apb_chains] {
  set out_pin [[$block findInst scan_out_buffer_$chain] findITerm A]
  set last [net_driver [$out_pin getNet]]
  if {![string match *_sync.stage1* [$last getName]]} {
    continue
  }
  set last_in [$last findITerm SI]
  set before [net_driver [$last_in getNet]]
  set before_in [$before findITerm SI]
  set into_before [$before_in getNet]
  set from_before [$last_in getNet]
  set from_last [$out_pin getNet]
  foreach iterm [list $before_in $last_in $out_pin] {
    $iterm disconnect
  }
  $last_in connect $into_before
  $before_in connect $from_last
  $out_pin connect $from_before
  puts "scan chain $chain: [$before getName] now ends it, after [$last getName]"
  if {[string match *_sync.stage1* [$before getName]]} {
    error "scan chain $chain still ends on [$before getName]"
  }
}

# timing-driven placement and electrical repair
buffer_ports -buffer_cell $port_buffer
if {[info exists strip_ports]} {
  puts "strip: [fence_port_buffers strip $strip_ports] port buffers fenced"
}
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair, then slews again, since legalizing moves its new cells
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement
global_connect

check_macros
check_supplies {VDD VSS}
check_constrained

# slow corner timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_counts

save_stage $build_dir/3_place
write_verilog $build_dir/3_place.v
