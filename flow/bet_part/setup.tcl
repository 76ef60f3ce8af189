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
set reset_port rst_n

# floorplan
set site_name asap7sc7p5t
set core_utilization 0.54
set height_per_width 1.5
set core_margin 1.08
set channel_width 3.5
set bank_pin_layer M4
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
set clock_layers M4-M6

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

# placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_chains {0 1}
