set design bet_part
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 6
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}

# kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef]
set track_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# slow corner libraries
# LVT comes first, since the first library sets the flavour of the flops and
# clock buffers
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
set macro_libs [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

# cells kept out of synthesis and repair
# flops come from LVT alone, and synthesis maps only the plain flops that have
# a scan twin, since every flop becomes a scan flop after the floorplan
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
set synth_dont_use [concat $dont_use SDF*]

# constraints
set flow_sdc constraints/$design.flow.sdc
set func_sdc constraints/$design.func.sdc
set reset_port rst_n

# floorplan
set site_name asap7sc7p5t
set core_utilization 0.54
set height_per_width 1.5
set ratio_of core
set core_margin 1.08
set channel_width 3.5
set bank_pin_layer M4
set bank_access_layer M5
set macro_halo 1.0
set mouth_rows 8
set mouth_width 12.0
set row_gap 4.32
set tapcell_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 5.0
set pin_layer M5
set pin_length 0.192
set pin_margin 1.08
set clock_gap 1.0
set signal_layers M2-M6
set clock_layers M5-M6

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
# pairs at 2.0, 4.0 and 6.0 um into a bank, the middle one about its centre (4.18 um)
set bank_strap_pitch 2.0
set bank_strap_offset 2.024

# placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_chains {0 1}

# clock tree
# LVT buffers and wires priced as M5, where the tree is routed
set timing_corners {slow typical fast}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tree_skew 20
set bank_clock_driver BUFx6f_ASAP7_75t_L
set bank_clock_drivers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# timing repair
set setup_margin 10
set hold_margin 5
# a pin's clock uncertainty replaces the clock's, so the bank clock pins get
# the SDC's 8 ps of hold uncertainty and 10 ps of margin
set bank_hold_uncertainty 18

# routing
set rcx_rules $platform_dir/rcx_patterns.rules
set top_routing_layer M6
set route_passes 3
# plain fillers only, since decap cells placed after routing can break spacing to wires
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# final views
set cell_gds {}
foreach flavour {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set layer_map $platform_dir/KLayout/asap7.lyt
# the kit has no layout for the register file, so it stays an empty cell
set empty_cells {fakeregfile_.*}
set views_sdc constraints/$design.views.sdc
set views_spef $build_dir/6_final.spef

# speed grade
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/$design/grade_$::env(GRADE).tcl
}

# derivatives
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} {
  source flow/$design/$::env(DERIVATIVE).tcl
}
