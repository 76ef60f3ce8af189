create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# shift mode, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode holds the clock gates open and lets the reset ports act directly
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bet_top.drive.sdc]
source [file join [file dirname [info script]] bet_top.common.sdc]
