source flow/bet_top/setup.tcl
foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
set_thread_count $thread_count

read_physical_views $tech_lef [concat $cell_lefs $macro_lefs]
read_timing_views [concat $slow_libs $macro_libs]
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $flow_sdc

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# die from the partition outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [macros_by_name]
if {[llength $partitions] != 8} {
  error "floorplan: 8 partitions expected, [llength $partitions] found"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set column_step [snap_up [expr {$part_width + $channel_width}] $column_grid]
set west_edge [snap_up $west_strip $column_grid]
set north_row_y [snap_up [expr {$part_height + $spine}] $row_height]
# the core ends on a whole site, so the east column must too
set die_width [snap_up [expr {$west_edge + 3 * $column_step + $part_width}] $site_width]
set die_height [snap_up [expr {$north_row_y + $part_height + $north_strip}] $row_height]
# the core stops two rows short of the north edge, so the supply vias of the
# last row keep clear of the report pins
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width [expr {$die_height - 2 * $row_height}]]
source $track_script
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, west strip %.3f um, channels %.3f um, spine %.3f um, north strip %.3f um" \
  $die_width $die_height $part_width $part_height $west_edge [expr {$column_step - $part_width}] \
  [expr {$north_row_y - $part_height}] [expr {$die_height - $north_row_y - $part_height}]]

puts "scan: [scan_replace_flops scan_en $unscanned_flops] flops replaced by their scan twins"

# partitions
# partition 2k stands in the north row of column k and 2k+1 below it,
# mirrored, so that channel order along the north edge follows partition order
set index 0
foreach inst $partitions {
  set x [expr {$west_edge + ($index / 2) * $column_step}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_row_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "partition: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  incr index
}

# rows and taps
# every partition pin faces the spine, so rows in the channels would only
# add taps and end caps
cut_rows -endcap_master $tapcell_master -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set channel_low [expr {round(($west_edge + $part_width) * $dbu)}]
set channel_high [expr {round(($west_edge + 3 * $column_step) * $dbu)}]
set south_top [expr {round($part_height * $dbu)}]
set north_bottom [expr {round($north_row_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set beside_partitions [expr {[$box yMax] <= $south_top || [$box yMin] >= $north_bottom}]
  if {$beside_partitions && [$box xMin] >= $channel_low && [$box xMax] <= $channel_high} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tapcell_master -endcap_master $tapcell_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# pockets
# the west strip beside each row of partitions and the north strip are open
# only at their ends, so logic placed there would crowd their few tracks; soft
# blockages keep the placer out and leave them to port and clock buffers
set north_top [expr {round(($north_row_y + $part_height) * $dbu)}]
set west_right [expr {round($west_edge * $dbu)}]
set die_right [expr {round($die_width * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]
set west_pocket_top $south_top
if {[info exists strip_ports]} {
  set west_pocket_top [expr {round($part_height / 2 * $dbu)}]
}
foreach box [list [list 0 0 $west_right $west_pocket_top] [list 0 $north_bottom $west_right $north_top] \
                 [list 0 $north_top $die_right $die_top]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

# west strip registers
# the registers on the dump port take the strip beside its pins, from half
# the south partition's height to the north row, so that their wires to the
# pins stay short
if {[info exists strip_ports]} {
  set strip_registers [port_registers $strip_ports]
  fence_insts strip [list 0 [expr {$part_height / 2}] $west_edge $north_row_y] $strip_registers
  puts "strip: [llength $strip_registers] registers fenced beside the pins"
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}]
# the rails alternate halfway along each pitch; M9 has straps of each rail
# under every bump column
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width -spacing [expr {$m8_strap_pitch / 2 - $upper_strap_width}] \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
foreach bump_offset $m9_bump_offsets {
  add_pdn_stripe -grid top -layer M9 -width $upper_strap_width -spacing [expr {$m9_strap_pitch / 2 - $upper_strap_width}] \
    -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4 + $bump_offset}]
}
add_pdn_connect -grid top -layers {M1 M2}
# the top has no M5 or M6 straps, so the rails climb straight to M7
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
# V8 cuts farther apart than the via generator puts them, for the deck's spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# the M7 straps land on the partitions' M6 supply pins
# V6 cuts farther apart than the via generator puts them, for the deck's spacing
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [$part_master getName] -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch
pdngen

# report ports on the north edge
# each column takes its four channels, bits of a channel together, over the
# width of its partitions
for {set column 0} {$column < 4} {incr column} {
  set names {}
  for {set channel [expr {4 * $column}]} {$channel < 4 * $column + 4} {incr channel} {
    lappend names "rpt_valid\[$channel\]"
    lappend names {*}[bus_bits rpt_data [expr {48 * $channel}] [expr {48 * $channel + 47}]]
    lappend names "rpt_ready\[$channel\]"
  }
  set left [expr {$west_edge + $column * $column_step}]
  place_edge_pins $names north $report_pin_layer $left [expr {$left + $part_width}] $pin_length
}

# west edge, from the top: apb, dump, scan, reset, and the clock at the corner
# pins are listed bottom up, as they are spread
set apb_pins [concat {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite} \
  [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31] {apb_pready apb_pslverr}]
set dump_pins [concat {dump_tvalid dump_tready} [bus_bits dump_tdata 0 63] {dump_tlast}]
set scan_pins [concat {scan_en test_mode} [bus_bits scan_in 0 18] [bus_bits scan_out 0 18]]
place_edge_pins [lreverse $apb_pins] west $west_pin_layer $north_row_y [expr {$die_height - $north_strip}] $pin_length
place_edge_pins [lreverse $dump_pins] west $west_pin_layer [expr {$part_height / 2}] [expr {$north_row_y - $row_height}] $pin_length
place_edge_pins [lreverse $scan_pins] west $west_pin_layer [expr {$part_height / 4}] [expr {$part_height / 2 - $row_height}] $pin_length
place_edge_pins {rst_n} west $west_pin_layer [expr {$part_height / 8}] [expr {$part_height / 8 + 1.0}] $pin_length
place_edge_pins {clk} west $west_pin_layer 0.0 [expr {2 * $row_height}] $pin_length

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "pins: [$bterm getName] has no place"
    }
    incr placed
  }
}
puts "pins: $placed placed"

global_connect
check_macros
save_stage $build_dir/2_floorplan
