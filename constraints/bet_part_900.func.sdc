create_clock -name clk -period 1111 [get_ports clk]

# functional mode, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# functional mode, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] bet_part.drive.sdc]
source [file join [file dirname [info script]] bet_part.common.sdc]
