# the top of a hand-off set timed with the partition's abstract and timing
# view from that set, at one corner, against the flat timing of both levels
set handoff $::env(HANDOFF_SET)
set corner $::env(READBACK_CORNER)
set margin $::env(READBACK_MARGIN)
source flow/bet_top/setup.tcl

# physical views, so that the partition is known as a block
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $handoff/bet_part/bet_part.lef

# timing views of this corner, from the updated kit for an ECO set
set corner_tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
foreach lib $slow_libs {
  set lib [string map [list _SS_ $corner_tag] $lib]
  if {[info exists ::env(KIT_DIR)]} {
    set lib $::env(KIT_DIR)/lib/NLDM/[file tail $lib]
  }
  read_liberty $lib
}
read_liberty $handoff/bet_part/bet_part.$corner.lib

read_verilog $handoff/bet_top/bet_top.v
link_design bet_top
read_spef $handoff/bet_top/bet_top.spef
set ::clock_tree_built 1
set sdc bet_top.func.sdc
if {[info exists ::env(READBACK_SDC)]} {
  set sdc $::env(READBACK_SDC)
}
read_sdc $handoff/bet_top/constraints/$sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "readback: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]

# the flat run's worst slacks of the same corner
set channel [open $::env(FLAT_LOG)]
set text [read $channel]
close $channel
if {![regexp "flat: $corner corner, setup WNS (\\S+) ps TNS \\S+ ps, hold WNS (\\S+) ps" $text -> flat_setup flat_hold]} {
  puts "readback: FAIL, no $corner figures in $::env(FLAT_LOG)"
  exit 1
}
# the abstract hides the partition's own paths, so where its sign-off report
# is given, its worst slack of the corner stands beside the top's
if {[info exists ::env(PART_REPORT)]} {
  package require json
  set channel [open $::env(PART_REPORT)]
  set figures [dict get [json::json2dict [read $channel]] figures]
  close $channel
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach name {setup hold} {
    set key ${name}_slack_func_${tag}_ns
    if {![dict exists $figures $key]} {
      puts "readback: FAIL, no $key in $::env(PART_REPORT)"
      exit 1
    }
    set inside [expr {1000.0 * [dict get $figures $key]}]
    puts [format "readback: %s %.1f ps inside the partition, from its sign-off" $name $inside]
    set $name [expr {min([set $name], $inside)}]
  }
}

set failed 0
foreach {name view flat} [list setup $setup $flat_setup hold $hold $flat_hold] {
  set gap [expr {$view - $flat}]
  puts [format "readback: %s %.1f ps with the abstract, %.1f ps flat, %+.1f ps apart (margin %s)" $name $view $flat $gap $margin]
  if {abs($gap) > $margin || $view < 0} {
    set failed 1
  }
}
if {$failed} {
  puts "readback: FAIL at the $corner corner"
  exit 1
}
puts "readback: PASS at the $corner corner"
