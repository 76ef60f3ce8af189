create_clock -name clk -period 1111 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set bound_period 1111

# functional mode, so the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]
# functional mode, so the clock gates and the reset synchronizers work
set_case_analysis 0 [get_ports test_mode]

# no driving cell here, since the timing model would count it into every arc
source [file join [file dirname [info script]] bet_top.common.sdc]
