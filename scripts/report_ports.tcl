# slack of the top's dump port at the slow corner on its placed layout, with
# ideal clocks and estimated wires
source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
read_timing_views [concat $slow_libs $macro_libs]
read_db $::env(LEVEL_DB)
read_constraints $func_sdc
source $rc_script
estimate_parasitics -placement

foreach group {dump_tdata* dump_tvalid dump_tlast} {
  set path [lindex [find_timing_paths -from [all_registers -clock_pins] -to [get_ports $group] -path_delay max \
    -group_path_count 1] 0]
  puts [format "ports: %-12s %7.1f ps from %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
set path [lindex [find_timing_paths -from [get_ports dump_tready] -path_delay max -group_path_count 1] 0]
puts [format "ports: %-12s %7.1f ps to %s" dump_tready [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
