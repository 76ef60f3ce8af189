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

# partition views
# until the partition has a timing view its paths are not timed at the top
set partition bet_part
set macro_lefs [list $build_dir/abstract/$partition.lef]
set macro_libs {}
if {[file exists $build_dir/abstract/$partition.slow.lib]} {
  lappend macro_libs $build_dir/abstract/$partition.slow.lib
}

# cells kept out of synthesis and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}

# constraints
set flow_sdc constraints/$design.func.sdc

# floorplan
# columns step on a multiple of the M3, M5 and M7 pitches, so every
# partition's pins stay on the top's tracks
set west_strip 8.0
set north_strip 4.0
set spine 18.0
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
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set upper_strap_width 1.6
set upper_strap_pitch 21.6
set v6_cut_pitch 0.08
set v8_cut_pitch 0.114

# placement
set place_density 0.6
set port_buffer BUFx4_ASAP7_75t_R
