set corner $::env(FLAT_CORNER)
set mode func
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
}
set label [expr {$mode eq "func" ? "" : "$mode mode, "}]
set insertion_limit 595
set skew_limit 100

# libraries of both levels at this corner
source flow/bet_part/setup.tcl
set libs [concat $slow_libs $macro_libs]
source flow/bet_top/setup.tcl
foreach lib $slow_libs {
  if {$lib ni $libs} {
    lappend libs $lib
  }
}
# the updated kit keeps the kit's file names
set lib_dir ""
if {[info exists ::env(FLAT_KIT_DIR)]} {
  set lib_dir $::env(FLAT_KIT_DIR)/lib/NLDM
}
set corner_tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
foreach lib $libs {
  set lib [string map [list _SS_ $corner_tag] $lib]
  if {$lib_dir ne ""} {
    set lib $lib_dir/[file tail $lib]
  }
  read_liberty $lib
}

# both netlists, linked flat
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# openroad flattens unless told to keep the hierarchy, which -path needs
if {[info commands ord::get_db] ne ""} {
  link_design -hier bet_top
} else {
  link_design bet_top
}

# parasitics, the partition's file once for each instance
set partitions [lsort [lmap cell [get_cells -filter "ref_name == bet_part"] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  puts "flat: 8 partitions expected, [llength $partitions] found"
  exit 1
}
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# constraints of the mode after the tree
# the port budgets count from the top's registers, as when the partitions are
# timed by their views; the mean over the partitions' registers as well lies
# some 14 ps earlier at the slow corner, and its nearest register sits on
# another branch of the tree
proc port_reference {clock} {
  set_propagated_clock [all_clocks]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_part* $name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend times [list [expr {($late + $early) / 2.0}] $name]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
  set nearest [lindex [lsort -real -index 0 [lmap time $times {
    list [expr {abs([lindex $time 0] - $mean)}] [lindex $time 1]
  }]] 0 1]
  puts [format "flat: port reference of %s at %s, nearest the mean %.1f ps of %d top registers" \
    $clock $nearest $mean [llength $times]]
  set ::reference_pins($clock) $nearest
  return [list -clock $clock -reference_pin [get_pins $nearest]]
}
set ::clock_tree_built 1
set mode_sdc constraints/bet_top.$mode.sdc
if {$mode eq "func"} {
  set mode_sdc $func_sdc
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
# the register file has a typical view only, so its arcs carry twice the
# derate, as in the partition's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# setup and hold across the hierarchy
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay max -through [get_pins u_part*/*] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins u_part*/*] -format full_clock_expanded -digits 1
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]

# a path from an input port to an output port counts both its budgets from
# one clock edge at the reference register, as sign-off reads it, but the
# derates above take that register's arrival late at launch and early at
# capture (early and late for hold), so each such path gets the spread
# between the two back; the worst endpoints are read, and those beyond the
# list are no worse than its last
proc reference_spread {clock} {
  set pin [get_pins $::reference_pins($clock)]
  expr {1e-12 * ([get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise])}
}
proc port_to_port {end} {
  expr {[llength [get_ports -quiet [get_full_name [get_property $end startpoint]]]] &&
    [llength [get_ports -quiet [get_full_name [get_property $end endpoint]]]]}
}
proc reference_corrected {delay worst tns} {
  set count 400
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set corrected 0
  set spread 0
  set listed_worst inf
  set listed_tns 0.0
  foreach end $ends {
    set slack [$end slack]
    if {[port_to_port $end]} {
      set clock [get_name [get_property $end endpoint_clock]]
      set back [reference_spread $clock]
      set spread [expr {max($spread, $back)}]
      set slack [expr {$slack + $back}]
      incr corrected
    }
    set listed_worst [expr {min($listed_worst, $slack)}]
    set listed_tns [expr {$listed_tns + min(0.0, $slack)}]
  }
  if {!$corrected} {
    return [list $worst $tns 0 0]
  }
  set last [expr {[llength $ends] ? [[lindex $ends end] slack] : inf}]
  if {[llength $ends] >= $count} {
    set listed_worst [expr {min($listed_worst, $last)}]
    if {$last < 0} {
      set listed_tns $tns
    }
  }
  list $listed_worst $listed_tns $corrected $spread
}
foreach {delay slack_name tns_name} {max setup_slack setup_tns min hold_slack hold_tns} {
  lassign [reference_corrected $delay [set $slack_name] [set $tns_name]] worst tns corrected spread
  if {$corrected} {
    puts [format "flat: %d %s paths from input to output ports counted from one reference arrival (up to %.1f ps of spread back), worst %.1f ps before, %.1f ps after" \
      $corrected [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $spread] \
      [sta::time_sta_ui [set $slack_name]] [sta::time_sta_ui $worst]]
  }
  set $slack_name $worst
  set $tns_name $tns
}

# clock insertion at every flop and register file clock pin of clk
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set file_pins 0
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $cell -filter "name == wclk || name == rclk"] {
    dict set sinks [get_full_name $pin] $pin
    incr file_pins
  }
}
set latest ""
set earliest ""
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
}
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]

puts [format "flat: %s%s corner, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $label $corner [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_slack] [sta::time_sta_ui $hold_tns]]
puts [format "flat: %d clock pins of clk, %d of them at register files" [dict size $sinks] $file_pins]
puts [format "flat: latest %.1f ps at %s" {*}$latest]
puts [format "flat: earliest %.1f ps at %s" {*}$earliest]
puts [format "flat: insertion %.1f ps (limit %d), skew %.1f ps (limit %d)" $insertion $insertion_limit $skew $skew_limit]
if {$setup_slack < 0 || $hold_slack < 0 || $insertion > $insertion_limit || $skew > $skew_limit} {
  puts "flat: FAIL at the $label$corner corner"
  exit 1
}
puts "flat: PASS at the $label$corner corner"
