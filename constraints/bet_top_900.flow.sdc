create_clock -name clk -period 1111 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set bound_period 1111

source [file join [file dirname [info script]] bet_top.drive.sdc]
# the layouts keep the reset bounds that they were built with
set layout_reset_bounds 1
source [file join [file dirname [info script]] bet_top.common.sdc]

# test controls
# scan_en and test_mode stay free in the flow, so that repair also times the
# shift paths; sign-off holds them constant in each mode, so here they are only
# bounded, like the reset pins, and the scan enable tree gets its buffers
set test_controls [get_ports {scan_en test_mode}]
set_input_delay -clock clk 0 $test_controls
# the test controls are static in every mode that sign-off times, so a bound suffices
set_max_delay $bound_period -ignore_clock_latency -from $test_controls
# static in every mode, so they have no hold check
set_false_path -hold -from $test_controls

# reset pins
# the timer's own check takes an endpoint that only an unclocked input reaches
# as unconstrained, even under set_max_delay, so the flow gives each reset pin
# its domain's clock, with no latency; the bounds of the common constraints
# still govern
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
