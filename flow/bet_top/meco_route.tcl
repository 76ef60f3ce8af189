source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/metal/spare.tcl
source flow/metal/patch.tcl
set_thread_count $thread_count

# updated kit, and the partition's views from its metal-only layout
set kit_dir build/kit_update
set slow_libs [updated_libs $slow_libs $kit_dir]
set partition_views build/${partition}_meco/views
set meco_dir build/${design}_meco
set reports $meco_dir/reports
file mkdir $reports

define_corners slow
foreach lib [concat $slow_libs $partition_views/$partition.slow.lib] {
  read_liberty -corner slow $lib
}
read_db $meco_dir/5_1_patch.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# held wires
# the router moves neighbours of the nets it routes, so in this session
# every other net is special metal; only the changed nets' wiring is kept,
# and the final step lays it onto the patched database
set changed [present_nets [read_lines $meco_dir/patch_nets.txt]]
foreach name $changed {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "held as special nets: [hold_as_special $changed]"
set cells_before [inst_signature]

# changed nets from M2 up
# the held nets leave little room round busy spare groups, so the global
# route may end with overflow there, which the detailed route resolves or
# reports as markers. The global route comes before the base's vias are
# laid into the changed nets, since it passes over a net that has wiring,
# and at the top the detailed route of some 230 nets without a global
# route ran them into one another (1,835 markers).
global_route -allow_congestion -verbose

# every touched pin keeps the base's V1 via, which goes into the wiring of
# the pin's new net before the detailed route, so M1 and V1 stay as they were
set vias [read_pin_vias $meco_dir/pin_vias.txt]
puts "base V1 vias laid into [draw_pin_vias $vias] changed nets"
set blockages [block_other_access $vias]
puts "V1 blockages round the touched pins: [llength $blockages]"

# a base net that the patch left with its driver alone keeps the driver's
# via with an M2 patch of the minimum area, drawn before the route as the
# spare base draws each spare output's, so that the router routes round it
set lone 0
foreach item $vias {
  lassign $item instance pin x y
  set inst [find_inst $instance]
  set net [[$inst findITerm $pin] getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    draw_output_via $net $x $y [outward_patch $inst $x]
    incr lone
  }
}
puts "drivers left alone on their base nets: $lone, each via drawn with an M2 patch"
set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
set drc_report $reports/5_route_drc.rpt
detailed_route {*}$route_options -output_drc $drc_report
set pass 1
while {[route_markers $drc_report] && $pass < 3} {
  detailed_route {*}$route_options -output_drc $drc_report
  incr pass
}
set markers [route_markers $drc_report]
puts "router markers: $markers after $pass passes"
if {$markers} {
  set avoid [spares_at_markers $drc_report $meco_dir/patch_map.txt]
  if {[llength $avoid]} {
    write_lines $meco_dir/avoid_spares.txt [concat [read_avoided $meco_dir/avoid_spares.txt] $avoid]
    puts "route: mapping again without [join $avoid]"
  }
  error "$markers router markers are left"
}

# base nets that the patch left with their driver alone: the router routes
# no net of one pin and drops its wiring, the driver's base via with it, so
# that via is drawn again after the route with an M2 patch of the minimum
# area on the side of the pin clear of the routed metal, as the spare base
# draws each spare output's; the final step's router check reads it
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
lassign [compare_pin_vias $vias $changed] gone new
set alone {}
foreach item $vias {
  lassign $item instance pin x y
  set net [[[find_inst $instance] findITerm $pin] getNet]
  if {"$x $y" in $gone && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    lappend alone [list $instance $pin $x $y $net]
  }
}
if {[llength $alone]} {
  set drawn {}
  set obstacles [metal_near [lmap item $alone {[[find_inst [lindex $item 0]] findITerm [lindex $item 1]] getBBox}]]
  foreach item $alone {
    lassign $item instance pin x y net
    set outward [outward_patch [find_inst $instance] $x]
    lassign $outward x0 y0 x1 y1
    set best {}
    foreach patch [list $outward [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]] {
      set clearance [via_clearance $obstacles $x $y $patch]
      if {![llength $best] || $clearance > [lindex $best 0]} {
        set best [list $clearance $patch]
      }
    }
    lassign $best clearance patch
    if {$clearance <= 0} {
      error "$instance/$pin, alone on [$net getName]: no side of its base via is clear of the routed metal"
    }
    draw_output_via $net $x $y $patch
    dict set drawn [$net getName] [list $x $y $patch]
    lappend obstacles [list M2 [expr {$x + min(-14, [lindex $patch 0])}] [expr {$y - 9}] [expr {$x + max(14, [lindex $patch 2])}] [expr {$y + 9}]]
    puts "  $instance/$pin, alone on [$net getName]: base via drawn again with an M2 patch, [format %.0f $clearance] nm clear"
  }
  # the clearance estimate leaves out some end-of-line rules, so the router
  # checks the drawn patches, and a patch at a marker goes to the other side
  for {set round 0} {$round < 2} {incr round} {
    detailed_route -check_only -output_drc $reports/5_route_alone.rpt
    set channel [open $reports/5_route_alone.rpt]
    set text [read $channel]
    close $channel
    set flipped 0
    dict for {name item} $drawn {
      if {[string first "net:$name " "$text "] < 0 && [string first "net:$name\n" $text] < 0} {
        continue
      }
      lassign $item x y patch
      lassign $patch x0 y0 x1 y1
      set patch [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]
      draw_output_via [find_net $name] $x $y $patch
      dict set drawn $name [list $x $y $patch]
      puts "  the patch of $name's base via at a router marker: drawn on the other side"
      incr flipped
    }
    if {!$flipped} {
      break
    }
  }
  detailed_route -check_only -output_drc $reports/5_route_alone.rpt
  if {[route_markers $reports/5_route_alone.rpt]} {
    error "[route_markers $reports/5_route_alone.rpt] router markers with the lone drivers' vias drawn again"
  }
  lassign [compare_pin_vias $vias $changed] gone new
}
if {[llength $gone] || [llength $new]} {
  error "the route moved V1: gone at [lrange $gone 0 4], new at [lrange $new 0 4]"
}
if {[inst_signature] ne $cells_before} {
  error "routing added, moved or swapped cells"
}
report_wire_lengths $changed $meco_dir/patch_wires.txt

write_def $meco_dir/5_route_held.def
splice_nets $meco_dir/5_1_patch.def $meco_dir/5_route_held.def $changed $meco_dir/5_route.def
