source flow/bet_top/setup.tcl
set_thread_count $thread_count

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_dont_use $dont_use

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the partition is hardened on its own, so only its ports are read here
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach name $::env(RTL_DEFINES) {
    lappend defines -define $name
  }
}
read_rtl -top $design -blackbox $partition -include $::env(RTL_INCLUDE) {*}$defines {*}$::env(RTL_FILES)
link_design $design
read_sdc -read_dir /opt/signoff -read_dir constraints $flow_sdc

synthesize -stages $build_dir/synth_stages
write_netlist $build_dir/1_synth.v
report_cell_usage > $build_dir/1_synth.cells.rpt
report_checks > $build_dir/1_synth.timing.rpt
