source flow/bet_part/setup.tcl
set_thread_count $::env(THREADS)

# the partition's cells at the typical corner, with the default activity
foreach lib [concat [string map {_SS_ _TT_} $slow_libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(PARTITION_DB)
read_sdc $func_sdc
source $rc_script
set_propagated_clock [all_clocks]
estimate_parasitics -placement
with_output_to_variable text {report_power}
puts $text

# the register files are left out, since the top counts them at a fixed figure
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro_watts
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total_watts
set cells_mw [expr {1000 * ($total_watts - $macro_watts)}]
set file [open $::env(POWER_OUT) w]
puts $file [format %.3f $cells_mw]
close $file
puts [format "power: the partition's cells take %.1f mW" $cells_mw]
