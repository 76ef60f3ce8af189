source flow/bet_part/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

read_physical_views $tech_lef [concat $cell_lefs $macro_lefs]
read_timing_views [concat $slow_libs $macro_libs]
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $flow_sdc

# core size
# scan replacement comes after the floorplan, so the flops are counted at the
# size of their scan twins here
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [netlist_area] cell_area macro_area
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area / $height_per_width) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $height_per_width / $row_height) * $row_height}]
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_script

puts "scan: [scan_replace_flops scan_en] flops replaced by their scan twins"

# banks
# pairs face each other across a pin channel, and each bank is flipped so that
# its clock pins, 1.8 um from one end of the pin edge, sit at the south end
set banks [macros_by_name]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pair_width [expr {2 * $bank_width + $channel_width}]
set pair_count [expr {[llength $banks] / 2}]
if {$core_width >= $pair_count * $pair_width} {
  set bank_rows 1
} else {
  set bank_rows 2
}
set pairs_per_row [expr {$pair_count / $bank_rows}]
set slot_width [expr {$core_width / $pairs_per_row}]
set core_top [expr {$core_margin + $core_height}]
set track_pitch [[[[ord::get_db] getTech] findLayer $bank_pin_layer] getPitch]
set channel_centres {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set row [expr {$pair / $pairs_per_row}]
  set column [expr {$pair % $pairs_per_row}]
  set pair_x [expr {$core_margin + $column * $slot_width + ($slot_width - $pair_width) / 2}]
  set pair_x [expr {round($pair_x / $site_width) * $site_width}]
  set bank_y [expr {$core_top - ($row + 1) * $bank_height - $row * $row_gap}]
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  foreach bank [list $west $east] orient {R180 MX} bank_x [list $pair_x [expr {$pair_x + $bank_width + $channel_width}]] {
    place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation $orient

    # the placer lifts a bank onto the tracks of its pins, which can take it past the core edge
    set box [$bank getBBox]
    set over [expr {[$box yMax] - round($core_top * $dbu)}]
    if {$over > 0} {
      set drop [expr {int(ceil(double($over) / $track_pitch)) * $track_pitch}]
      $bank setPlacementStatus PLACED
      place_macro -macro_name [$bank getName] -orientation $orient -exact \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin] - $drop) / $dbu}]]
    }
    centre_pins_between_tracks $bank $bank_access_layer
    $bank setPlacementStatus FIRM
    set box [$bank getBBox]
    puts [format "bank: %s %s at %.3f %.3f" [$bank getName] [$bank getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }

  # keep-out over the pair and its channel
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set keep_out_bottom [expr {[$west_box yMin] - $halo}]
  odb::dbBlockage_create $block [expr {[$west_box xMin] - $halo}] $keep_out_bottom \
    [expr {[$east_box xMax] + $halo}] [expr {min([$west_box yMax] + $halo, round($core_top * $dbu))}]

  # rows at the channel mouth stay free of logic for the hold buffers into the banks
  set mouth_centre [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
  lappend channel_centres [expr {double($mouth_centre) / $dbu}]
  set mouth_half [expr {round($mouth_width * $dbu / 2)}]
  set mouth [odb::dbBlockage_create $block [expr {$mouth_centre - $mouth_half}] \
    [expr {$keep_out_bottom - round($mouth_rows * $row_height * $dbu)}] \
    [expr {$mouth_centre + $mouth_half}] $keep_out_bottom]
  $mouth setSoft
}
puts "banks: $bank_rows row(s) of $pairs_per_row pairs, slots of [format %.3f $slot_width] um"

# each bank's mask pins stay on one tie net of its own, kept out of repair
tie_macro_pins

# taps
# the channels and the margins beside the banks are too narrow for useful rows,
# so pieces under the minimum width are removed with the cut
tapcell -distance $tap_distance -tapcell_master $tapcell_master -endcap_master $tapcell_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
# with the pairs side by side the core straps cannot pass between them, so
# the straps over the banks reach the rest of the grid by one strap down the
# middle of each pin channel, the rails alternating, since a pair would stand
# in the banks' halos
if {[info exists channel_straps] && $channel_straps} {
  foreach centre $channel_centres net {VDD VSS VDD VSS} {
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -nets $net -pitch $core_width \
      -offset [expr {$centre - $core_margin - $m5_strap_width / 2}] -number_of_straps 1
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the banks' supply pins are M4 bars across their width, too thin to carry a
# bank's current far. The core pitch leaves one strap pair at any place over
# a bank, so each bank gets three pairs of its own, the middle one astride
# its centre, and none near its pin edge.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [$bank_master getName] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $bank_strap_pitch -offset $bank_strap_offset -number_of_straps 3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen

# pins
# reports enter west of the clock in channel order, control and streams east of it
set die_middle [expr {$die_width / 2}]
set pin_pitch [expr {double([[[[ord::get_db] getTech] findLayer $pin_layer] getPitch]) / $dbu}]
place_edge_pins {clk} south $pin_layer [expr {$die_middle - $pin_pitch / 2}] [expr {$die_middle + $pin_pitch / 2}] $pin_length
set report_pins {}
foreach channel {0 1} {
  lappend report_pins "rpt_valid\[$channel\]"
  lappend report_pins {*}[bus_bits rpt_data [expr {48 * $channel}] [expr {48 * $channel + 47}]]
  lappend report_pins "rpt_ready\[$channel\]"
}
set control_pins [list rst_n age_start clr_start sts_ready sts_sweep \
  wp_req wp_ready wp_valid wp_last {*}[bus_bits wp_data 0 29] \
  dmp_req dmp_ready dmp_valid dmp_last {*}[bus_bits dmp_data 0 63] \
  scan_en test_mode "scan_in\[0\]" "scan_out\[0\]" "scan_in\[1\]" "scan_out\[1\]"]
place_edge_pins $report_pins south $pin_layer $pin_margin [expr {$die_middle - $clock_gap}] $pin_length
place_edge_pins $control_pins south $pin_layer [expr {$die_middle + $clock_gap}] \
  [expr {$die_width - $pin_margin}] $pin_length
set placed [expr {[llength $report_pins] + [llength $control_pins] + 1}]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "pins: $placed placed of $ports ports"
}

global_connect
check_macros
save_stage $build_dir/2_floorplan
