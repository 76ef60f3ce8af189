source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set view_dir build/bet_top/abstract

# one corner a session, so the view keeps its own clock-to-output
set libs [concat $slow_libs $macro_libs]
switch $corner {
  typical {set libs [string map {_SS_ _TT_} $libs]}
  fast {set libs [string map {_SS_ _FF_} $libs]}
}
read_timing_views $libs
read_db $::env(PARTITION_DB)

# functional constraints without the driving cell, which the view would
# otherwise count into every arc
create_clock -name clk -period 1250 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source constraints/bet_part.common.sdc
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
# a layout with a tree gives the view its latency inside the partition
if {![string match *3_place* $::env(PARTITION_DB)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

file mkdir $view_dir
write_timing_model -library_name bet_part_$corner -cell_name bet_part $view_dir/bet_part.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/bet_part.lef
}
