# worst paths of a placed or routed partition by group of endpoints, at the
# slow corner with ideal clocks before the tree and propagated ones after it
source $::env(LEVEL_SETUP)
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
read_timing_views [concat $slow_libs $macro_libs]
read_db $::env(LEVEL_DB)
if {[info exists ::env(LEVEL_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_constraints $flow_sdc
source $rc_script
if {[info exists ::env(LEVEL_SPEF)]} {
  read_spef $::env(LEVEL_SPEF)
} else {
  estimate_parasitics -placement
}

set groups [dict create \
  "bank write data" [get_pins -hierarchical g_bank*.u_bank.write_data*/D] \
  "update write stage" [get_pins -hierarchical u_update.write_value*/D] \
  "tracker" [get_pins -hierarchical u_tracker.*/D] \
  "outputs" [all_outputs]]
foreach name [dict keys $groups] {
  set pins [dict get $groups $name]
  if {![llength $pins]} {
    error "paths: no endpoint in group $name"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  puts [format "paths: %-20s %8.1f ps  from %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -to [dict get $groups "bank write data"] -format full_clock_expanded -digits 1
