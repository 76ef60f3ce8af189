# updated kit
# the grade is built on the kit update from synthesis on, with its banned
# cells barred everywhere
set kit_dir build/kit_update
set slow_libs [lmap lib $slow_libs {file join $kit_dir lib NLDM [file tail $lib]}]
set macro_libs [lmap lib $macro_libs {file join $kit_dir lib NLDM [file tail $lib]}]
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules
set channel [open $kit_dir/banned_cells.txt]
set banned [regexp -all -inline {\S+} [read $channel]]
close $channel
set dont_use [concat $dont_use $banned]
set synth_dont_use [concat $synth_dont_use $banned]

# constraints
set flow_sdc constraints/${design}_900.flow.sdc
set func_sdc constraints/${design}_900.func.sdc
set views_sdc constraints/${design}_900.views.sdc

# floorplan
# the outline is release 1.0's, since the grade drops into the same top
set core_size {88.128 132.300}

# views
# from the sign-off extraction of the routed layout
set views_spef $build_dir/6_final.signoff.spef
