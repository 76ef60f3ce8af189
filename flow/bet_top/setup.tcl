set design bet_top
set build_dir build/$design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}

# kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set track_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# slow corner libraries
# the top is registers, muxes and compares, so it takes no SLVT
set slow_libs {}
foreach vt {LVT RVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
set fast_libs [string map {_SS_ _FF_} $slow_libs]

# partition views
# the views that the partition's flow writes from its routed layout, or until
# then the top's own, written from the partition's latest layout; until the
# partition has a timing view its paths are not timed at the top
set partition bet_part
set view_dir build/$partition/views
if {![file exists $view_dir/$partition.lef]} {
  set view_dir $build_dir/abstract
}
set macro_lefs [list $view_dir/$partition.lef]
set macro_libs {}
set macro_typical_libs {}
set macro_fast_libs {}
if {[file exists $view_dir/$partition.slow.lib]} {
  lappend macro_libs $view_dir/$partition.slow.lib
  lappend macro_typical_libs $view_dir/$partition.typical.lib
  lappend macro_fast_libs $view_dir/$partition.fast.lib
}

# cells kept out of synthesis and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}

# constraints
set flow_sdc constraints/$design.flow.sdc
set func_sdc constraints/$design.func.sdc
set views_sdc constraints/$design.views.sdc
set views_spef $build_dir/6_final.spef

# floorplan
# columns step on a multiple of the M3, M5 and M7 pitches, so every
# partition's pins stay on the top's tracks
set west_strip 8.0
set north_strip 4.0
# the spine holds all the top's logic but the port buffers, at about 65% of
# its rows after the tree and hold repair
set spine 27.0
set channel_width 6.0
set column_grid 0.576
set macro_halo_x 1.08
set macro_halo_y 0.54
set tapcell_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set report_pin_layer M5
set west_pin_layer M4
set pin_length 0.192
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
# each rail's M9 straps stand a bump pitch apart, the rails alternating
# halfway, so every bump lands on a strap of its own rail; the partitions draw
# about three times the register files' current, so M7 and M8 are denser than
# planned, and M8 and M9 take the widest straps the LEF allows, the M8 pitch
# leaving the 1 um that wide straps need between them
set m7_strap_width 0.544
set m7_strap_pitch 5.4
set upper_strap_width 2.0
set m8_strap_pitch 6.0
set bump_size 16.0
set bump_pitch 40.0
set m9_strap_pitch $bump_pitch
set m9_pair_gap 8.0
# offsets of each rail's M9 straps from the centre of its bump column
set m9_bump_offsets [list [expr {-$m9_pair_gap / 2}] [expr {$m9_pair_gap / 2}]]
set v6_cut_pitch 0.08
set v8_cut_pitch 0.114

# scan
# the reset synchronizers stay plain and out of every chain
set unscanned_flops {u_core_reset_sync.* u_apb_reset_sync.*}
set core_chains {16 17}
set apb_chains {18}
set scan_out_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.6
set port_buffer BUFx4_ASAP7_75t_R

# clock tree
# the trunk and its H-tree take LVT buffers on M6 and M7, a repeater at most
# every trunk_step um; the partition pins then get their own drivers
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 70.0
set trunk_layers M6-M7
set pin_driver BUFx12f_ASAP7_75t_L
set leaf_head BUFx8_ASAP7_75t_L
set leaf_pad BUFx2_ASAP7_75t_L
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_skew 30
set leaf_tolerance 4
# the specification's budgets at the slow corner: corner pin to partition pin,
# and partition pin to its registers while its views carry no tree
set pin_latency_budget 350
set partition_latency_plan 200
# leaves aimed this much ahead of the partitions' registers, at the slow corner
set leaf_advance 0
set hold_margin 5
set setup_repair {}

# routing
set route_bottom_layer M1
# nets to route again once the rest is routed, for a rule of the layout deck
set reroute_nets {}

# final stage
# plain fillers of each threshold flavour, since the implant follows the cells
# and decap cells placed after routing can break spacing to wires
set fill_cells {}
foreach flavour {L R} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set rcx_rules $platform_dir/rcx_patterns.rules
set cell_gds {}
foreach flavour {L R} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set layer_map $platform_dir/KLayout/asap7.lyt
set partition_gds build/$partition/6_final.gds

# power grid analysis
# at the typical corner, each register file counted at the specification's figure
set supply_volts 0.7
set sram_mw 2.0
set partition_srams 8

# speed grade
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/$design/grade_$::env(GRADE).tcl
}

# derivatives
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} {
  source flow/$design/$::env(DERIVATIVE).tcl
}
