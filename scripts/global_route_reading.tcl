# the route stage's global route on a partition layout, for reading its
# overflow by round and region without routing it in detail
source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

read_timing_views [concat $slow_libs $macro_libs]
read_db $::env(LEVEL_DB)
read_constraints $flow_sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(READING_DIR)
file mkdir $reports
file delete {*}[glob -nocomplain $reports/congestion*.rpt]
global_route -verbose -congestion_report_file $reports/congestion.rpt -congestion_report_iter_step 1
foreach report [lsort -dictionary [glob -nocomplain $reports/congestion*.rpt]] {
  report_overflow $report
}
