source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source tools/layout_hooks.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_db $build_dir/3_place.odb
read_constraints $flow_sdc
source $rc_script
# the tree runs on M4 to M7, so its wires are estimated with M5's values in
# place of the platform's clock figure, which is nearer M1
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/bet_top/trunk.tcl

# leaf trees
# the top's registers and each gated branch get a tree below their heads,
# and apb_pclk gets a small one from its port
set apb_net [[$block findBTerm apb_pclk] getNet]
clock_tree_synthesis -clk_nets [concat [lmap net $leaf_roots {$net getName}] [$apb_net getName]] \
  -buf_list $leaf_buffers -max_skew $leaf_skew -no_timing -no_tree_balance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# late arrival of the rising clock edge at a pin, at one corner
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clk arrival at $pin"
  }
  return $late
}

# mean late arrival over a group of pins at the slow and fast corners, from
# at most 64 of them spread over the group
proc mean_arrivals {pins} {
  set stride [expr {max(1, [llength $pins] / 64)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    lappend sample [lindex $pins $index]
  }
  lmap corner {slow fast} {
    set total 0.0
    foreach pin $sample {
      set total [expr {$total + [late_arrival $pin $corner]}]
    }
    expr {$total / [llength $sample]}
  }
}

# the view gives the tree inside the partition as its clock pin's
# max_clock_tree_path, a table over the pin's slew, or 0 when the view was
# written from a placement without a tree
proc view_tree_latency {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
      $text -> template values]} {
    return 0.0
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> index
  set index [split $index ,]
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  for {set point 1} {$point < [llength $index] - 1} {incr point} {
    if {$slew <= [lindex $index $point]} {
      break
    }
  }
  set x0 [lindex $index $point-1]
  set x1 [lindex $index $point]
  set y0 [lindex $values $point-1]
  set y1 [lindex $values $point]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# pin latency and the leaves' targets
set pin_latencies {}
foreach name [dict keys $partition_pins] {
  dict set pin_latencies $name [lmap corner {slow fast} {late_arrival $name/clk $corner}]
}
set pin_slow 0.0
set pin_fast 0.0
dict for {name latency} $pin_latencies {
  puts [format "trunk: %s clock pin at %.1f ps slow, %.1f ps fast" $name {*}$latency]
  set pin_slow [expr {$pin_slow + [lindex $latency 0] / [dict size $pin_latencies]}]
  set pin_fast [expr {$pin_fast + [lindex $latency 1] / [dict size $pin_latencies]}]
}
set pin_slew [get_property [get_pins [lindex [dict keys $pin_latencies] 0]/clk] slew_max_rise]
set inside_slow [view_tree_latency [lindex $macro_libs 0] $pin_slew]
set inside_fast [view_tree_latency [lindex $macro_fast_libs 0] $pin_slew]
set target_slow [expr {$pin_slow + $inside_slow}]
set target_fast [expr {$pin_fast + $inside_fast}]
if {$leaf_advance > 0} {
  set target_fast [expr {$target_fast - $leaf_advance * $target_fast / $target_slow}]
  set target_slow [expr {$target_slow - $leaf_advance}]
}

# a view written from a placement without a tree gives the pin the load of
# every register inside and no latency behind it, so the leaves are aimed at
# the specification's two budgets at the slow corner alone
set view_has_tree [expr {$inside_slow > 0}]
if {!$view_has_tree} {
  set target_slow [expr {$pin_latency_budget + $partition_latency_plan}]
  puts "leaves: the partition view carries no clock tree, so the leaves aim at the budgets"
}
puts [format "leaves: partition pins at %.1f and %.1f ps, %.1f and %.1f ps inside, leaves aimed at %.1f and %.1f ps (slow, fast)" \
  $pin_slow $pin_fast $inside_slow $inside_fast $target_slow $target_fast]

proc leaf_error {slow fast} {
  set error [expr {abs($slow - $::target_slow)}]
  if {$::view_has_tree} {
    set error [expr {max($error, abs($fast - $::target_fast))}]
  }
  return $error
}

# leaf padding
# buffers go in front of each head while they bring its registers' mean
# arrival nearer the partitions' registers; a pad gains about twice as much at
# the slow corner as at the fast one, so both corners are weighed, and the
# first pad's gain gives the steps
dict for {head pins} $leaf_groups {
  lassign [mean_arrivals $pins] slow fast
  set before [list $slow $fast]
  set step_slow 20.0
  set step_fast 10.0
  set pads 0
  set location [box_centre [[$block findInst $head] getBBox]]
  while {[leaf_error [expr {$slow + $step_slow}] [expr {$fast + $step_fast}]] < [leaf_error $slow $fast]} {
    insert_buffer -buffer_cell $leaf_pad -load_pins [get_pins $head/A] -location $location \
      -buffer_name ${head}_pad -net_name ${head}_padded
    estimate_parasitics -placement
    lassign [mean_arrivals $pins] gained_slow gained_fast
    if {$pads == 0} {
      set step_slow [expr {max($gained_slow - $slow, 1.0)}]
      set step_fast [expr {max($gained_fast - $fast, 0.5)}]
    }
    set slow $gained_slow
    set fast $gained_fast
    incr pads
  }
  puts [format "leaves: %s, %d sinks from %.1f and %.1f to %.1f and %.1f ps with %d pads" \
    $head [llength $pins] {*}$before $slow $fast $pads]
}
global_connect
detailed_placement
set leaf_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_*_pad* [$inst getName]] || [dict exists $leaf_groups [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend leaf_cells [$inst getName]
  }
}
set_dont_touch $leaf_cells

# tree figures, before repair
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -clock clk -scene $corner -digits 1
  report_clock_skew -scene $corner -digits 1
}

# constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scene $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scene $corner -format full_clock_expanded -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_counts

save_stage $build_dir/4_cts
write_verilog $build_dir/4_cts.v
