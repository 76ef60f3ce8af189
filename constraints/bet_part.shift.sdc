create_clock -name clk -period 10000 [get_ports clk]

# shift mode, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode holds the clock gates open
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bet_part.drive.sdc]
source [file join [file dirname [info script]] bet_part.common.sdc]
