# Slew at the bank clock pins of the final layout, at every corner of one
# mode (MODE, func or shift): at most 60 ps at the typical corner, and at most
# the SDC's clock-path limit at every corner where the SDC sets one.
source flow/bet_part/setup.tcl
source flow/lib/views.tcl
set mode $::env(MODE)
set typical_limit 60.0

# a clock-path slew limit is noted as the SDC sets it
set clock_path_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::clock_path_limit [lindex [lsearch -inline -all -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}

# an ECO layout is read with the updated kit, which keeps the kit's file names
if {[info exists ::env(KIT_DIR)]} {
  set slow_libs [lmap lib $slow_libs {file join $::env(KIT_DIR) lib NLDM [file tail $lib]}]
}
read_corner_views $timing_corners $slow_libs $macro_libs
read_verilog $build_dir/6_final.v
link_design $design
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set pins {}
foreach lib $macro_libs {
  set macro [file rootname [file tail $lib]]
  foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property [lindex [get_lib_pins $macro/[get_property $pin lib_pin_name]] 0] is_clock]} {
        lappend pins $pin
      }
    }
  }
}
if {![llength $pins]} {
  puts "FAIL: no bank clock pin found"
  exit 1
}

set failed 0
foreach corner $timing_corners {
  set worst {0.0 {}}
  foreach pin $pins {
    sta::redirect_string_begin
    report_slews -scenes $corner $pin
    set report [sta::redirect_string_end]
    set slews [regexp -all -inline {[0-9]+\.[0-9]+} $report]
    set slew [tcl::mathfunc::max {*}$slews]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  set limit ""
  if {$corner eq "typical"} {
    set limit $typical_limit
  }
  if {$clock_path_limit ne "" && ($limit eq "" || $clock_path_limit < $limit)} {
    set limit $clock_path_limit
  }
  set verdict ""
  if {$limit ne "" && [lindex $worst 0] > $limit} {
    set verdict " FAIL: over $limit ps"
    set failed 1
  } elseif {$limit ne ""} {
    set verdict " (limit $limit ps)"
  }
  puts [format "bank clock slew %s %s: %.1f ps at %s of %d pins%s" $mode $corner {*}$worst [llength $pins] $verdict]
}
exit $failed
