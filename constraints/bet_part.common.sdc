set_load 5 [all_outputs]

# clock margins
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# register file
# its library has a typical corner only, so its arcs carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port budgets
# the top takes 60% of the period between its register and the partition pin,
# counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_budget [expr {0.6 * [get_property [get_clocks clk] period]}]
set partition_inputs [all_inputs -no_clocks]
set partition_outputs [all_outputs]
set_input_delay {*}$core_clock -max $port_budget $partition_inputs
set_input_delay {*}$core_clock -min 0 $partition_inputs
set_output_delay {*}$core_clock -max $port_budget $partition_outputs
set_output_delay {*}$core_clock -min 0 $partition_outputs
