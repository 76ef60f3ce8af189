create_clock -name clk -period 1111 [get_ports clk]

# scan_en and test_mode stay free here, so that synthesis and repair also time
# the scan enable tree and the clock gates' test pins at the functional period

source [file join [file dirname [info script]] bet_part.drive.sdc]
source [file join [file dirname [info script]] bet_part.common.sdc]
