set_load 5 [all_outputs]

# clock margins
set_clock_uncertainty -setup 38 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
# counted from the mean clock arrival at the top's registers; a flat timing
# run of both levels brings its own port_reference, since there the
# partitions' registers would move the mean
source /opt/signoff/sdc.tcl
if {[info commands port_reference] eq ""} {
  proc port_reference {clock} {
    at_mean_arrival $clock
  }
}
set core_clock [port_reference clk]
set apb_clock [port_reference apb_pclk]

# report ports
set report_inputs [get_ports {rpt_valid[*] rpt_data[*]}]
set_input_delay {*}$core_clock -max 560 $report_inputs
set_input_delay {*}$core_clock -min 0 $report_inputs
set_output_delay {*}$core_clock -max 560 [get_ports {rpt_ready[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {rpt_ready[*]}]

# dump port
set dump_outputs [get_ports {dump_tvalid dump_tdata[*] dump_tlast}]
set_output_delay {*}$core_clock -max 500 $dump_outputs
set_output_delay {*}$core_clock -min 0 $dump_outputs
set_input_delay {*}$core_clock -max 500 [get_ports dump_tready]
set_input_delay {*}$core_clock -min 0 [get_ports dump_tready]

# apb port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan chain ends
# chains 0 to 17 shift on clk and chain 18 on apb_pclk, and the tester
# takes 40% of each clock's period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set apb_scan_budget [expr {0.4 * [get_property [get_clocks apb_pclk] period]}]
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[18]}]

# bounds of one core period
# a mode of the faster grade sets its own period before this file
if {![info exists bound_period]} {
  set bound_period 1250
}

# apb crossing
# request, acknowledge and core-ready pass two-flop synchronizers, and the held registers are read only behind them
set_max_delay $bound_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# the same bound for the acknowledge, the core-ready flag and the read data on the way back
set_max_delay $bound_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# resets
# rst_n is launched by a clk register outside, like the report inputs, and
# besides its synchronizer it holds rpt_ready and dump_tvalid low through the
# port gates, so those paths run from its budget to theirs. The layouts were
# built with rst_n bounded as an asynchronous pin instead, and the layout
# constraints set layout_reset_bounds to keep that form, so that make rebuilds
# the released layouts as they are.
if {[info exists layout_reset_bounds]} {
  # rst_n is asynchronous and enters its reset synchronizer, so it is bounded instead of budgeted
  set_max_delay $bound_period -ignore_clock_latency -from [get_ports rst_n]
  # rst_n follows no clock, so it has no hold check
  set_false_path -hold -from [get_ports rst_n]
  # rst_n also holds rpt_ready and dump_tvalid low at once; the bounds cover their budgets outside as well
  set_max_delay [expr {$bound_period + 560}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {rpt_ready[*]}]
  # the same for dump_tvalid, whose budget outside is 500 ps
  set_max_delay [expr {$bound_period + 500}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports dump_tvalid]
} else {
  set_input_delay {*}$core_clock -max 100 [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
}
# apb_presetn is asynchronous and enters its reset synchronizer, so it is bounded instead of budgeted
set_max_delay $bound_period -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn follows no clock, so it has no hold check
set_false_path -hold -from [get_ports apb_presetn]
# apb_presetn also clears apb_pready and apb_pslverr at once; the bound covers their 5000 ps outside as well
set_max_delay [expr {$bound_period + 5000}] -ignore_clock_latency -from [get_ports apb_presetn] -to [get_ports {apb_pready apb_pslverr}]
